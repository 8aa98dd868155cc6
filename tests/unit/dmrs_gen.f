rtl/pdcch_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
model/pdcch_model_pkg.sv
rtl/dmrs_gen.sv
tests/unit/dmrs_gen_tb.sv
