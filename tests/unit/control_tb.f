--timescale 1ps/1ps
../../rtl/pdcch_pkg.sv
../../models/ICGx1_ASAP7_75t_L.v
../../rtl/clock_gate.sv
../../rtl/reset_sync.sv
../../rtl/dci_ingress.sv
../../rtl/slot_ctrl.sv
control_tb.sv
