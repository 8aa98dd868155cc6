rtl/pdcch_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
models/fakeregfile_128x64.v
rtl/grid_bank.sv
rtl/grid_writer.sv
tests/unit/grid_writer_tb.sv
