--timescale 1ps/1ps
../../rtl/pdcch_pkg.sv
../../models/ICGx1_ASAP7_75t_L.v
../../rtl/clock_gate.sv
../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
../../rtl/apb_if.sv
../../rtl/cfg_regs.sv
apb_tb.sv
