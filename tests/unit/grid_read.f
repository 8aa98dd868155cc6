rtl/pdcch_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
models/fakeregfile_128x64.v
rtl/grid_bank.sv
rtl/sync_2ff.sv
rtl/grid_read.sv
tests/unit/grid_read_tb.sv
