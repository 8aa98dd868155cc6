--timescale 1ns/1ps
rtl/pdcch_pkg.sv
model/pdcch_model_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
rtl/coreset_map.sv
tests/unit/coreset_map_tb.sv
