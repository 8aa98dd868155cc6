# CHECK RUNS
# Recipes of the checks in tests/tests.mk that depend on the tools.
CHECK_TIMEOUT ?= 1800

# LANES may be empty, in which case the bench keeps its own.
# $(call UNIT_SIM,FILE_LIST,TOP,LANES,LOG)
UNIT_SIM = timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --threads 1 \
  $$([ -z "$(3)" ] || echo "-G LANES=$(3)") > $(4) 2>&1

# The top-level testbench with its plusargs, in four states from X. With one thread for the run and
# one for the build, a run still keeps two threads busy, so two runs at a time fill four.
# $(call BENCH_SIM,FILE_LIST,TOP,PLUSARGS,LOG)
BENCH_TIMEOUT ?= 300
BENCH_SIM = timeout $(BENCH_TIMEOUT) $(SIM_EXE) sim --timescale 1ns/1ps --threads 1 --build-threads 1 \
  -f $(1) --top $(2) $(3) > $(4) 2>&1

# The same with a dump of every signal and memory of the design, for the activity report.
# $(call DUMP_SIM,FILE_LIST,TOP,PLUSARGS,VCD,LOG)
DUMP_SIM = timeout $(BENCH_TIMEOUT) $(SIM_EXE) sim --timescale 1ns/1ps --threads 1 --build-threads 2 \
  -f $(1) --top $(2) $(3) -vcd $(4) +vcd_arrays > $(5) 2>&1

# Netlists and the RTL against them run without delays, in four states from X.
# $(call CHECK_SIM,FILE_LIST,TOP,LOG)
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_EXE) sim --timescale 1ps/1ps -nospecify --threads $(THREADS) \
  -f $(1) --top $(2) > $(3) 2>&1

# The job ends with 1 when it finds a difference and with 2 when it finds no answer,
# so only 1 counts as rejected.
# $(call EQUIV_REJECTS,NETLIST,WORK_DIR,HINTS_DIR,SCAN)
EQUIV_REJECTS = status=0; $(call EQUIV,$(1),$(2),$(3),$(4)) || status=$$?; [ $$status -eq 1 ]
