models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
models/fakeregfile_128x64.v
rtl/grid_bank.sv
tests/unit/grid_bank_tb.sv
