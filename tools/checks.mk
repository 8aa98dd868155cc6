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

# SYNTHESIS OF SINGLE UNITS
# Every unit with gated register groups alone, at release 1.1 and on the working RTL, with the other
# units as boxes, one lane, and its clock's period (ps) in place of the block's constraints.
UNITS_RELEASE := b38d329
UNITS_DIR := $(BUILD)/synth_units
UNITS := $(sort $(basename $(notdir $(shell grep -l 'clock_gate u_[a-z0-9_]*_gate' $(RTL_FILES)))))
UNITS_RD_CLK := grid_read
UNITS_PERIODS := $(shell python3 -c 'import json; print(" ".join(str(round(1000 * clock["period_ns"])) for clock in json.load(open("design.json"))["clocks"]))' 2>/dev/null)

# $(call UNIT_SYNTH,RTL_FOLDER,UNIT,OUT_DIR)
UNIT_SYNTH = mkdir -p $(3) && UNIT_BOXES="$(filter-out $(2),$(UNITS))" \
  UNIT_PARAMETERS="$$(grep -q 'parameter int LANES' $(1)rtl/$(2).sv && echo LANES=1)" \
  timeout $(CHECK_TIMEOUT) $(SYNTH_EXE) tools/synth_unit.tcl $(3) $(CELLS_DIR) $(2) \
  $(word $(if $(filter $(UNITS_RD_CLK),$(2)),2,1),$(UNITS_PERIODS)) 1 $(addprefix $(1),$(RTL_FILES)) > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }

# Runs as $(UNITS_DIR)/VERSION/UNIT/cells.txt, one thread each
$(UNITS_DIR)/release/%/cells.txt:
	$(call UNIT_SYNTH,$(UNITS_DIR)/release/,$*,$(@D))

$(UNITS_DIR)/work/%/cells.txt:
	$(call UNIT_SYNTH,,$*,$(@D))

synth-units: $(CELLS_DIR)/dont_use_synth.txt
	test -n "$(UNITS)" && test -n "$(word 2,$(UNITS_PERIODS))"
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)/release
	git archive $(UNITS_RELEASE) rtl | tar -x -C $(UNITS_DIR)/release
	$(MAKE) --no-print-directory -j$(THREADS) \
	  $(foreach version,release work,$(foreach unit,$(UNITS),$(UNITS_DIR)/$(version)/$(unit)/cells.txt))
	@printf '%-16s %18s %18s %18s\n' unit "cells 1.1 / now" "area 1.1 / now" "cells, area gone"
	@for unit in $(UNITS); do \
	  read -r _ cells_before _ area_before < $(UNITS_DIR)/release/$$unit/cells.txt; \
	  read -r _ cells_after _ area_after < $(UNITS_DIR)/work/$$unit/cells.txt; \
	  echo "$$unit $$cells_before $$cells_after $$area_before $$area_after"; \
	done | awk '{ printf "%-16s %8d / %7d %8.1f / %7.1f %8d %9.1f\n", $$1, $$2, $$3, $$4, $$5, $$2 - $$3, $$4 - $$5; \
	  cells += $$2 - $$3; area += $$4 - $$5 } END { printf "%-16s %38s %8d %9.1f\n", "all", "", cells, area }' \
	  | tee $(UNITS_DIR)/table.txt

.PHONY: synth-units

# Two copies of one unit, each read as a word-level reference, compared from any state with every
# clock gate cell taken as the enable of its flip-flops. Only exit 0 passes, and only 1 counts as
# rejected, since 2 means no answer.
# $(call UNIT_EQUIV,WORK_DIR,TOP,PARAMETERS,CLOCKS,REFERENCE_FILES,CANDIDATE_FILES)
UNIT_EQUIV_WALL ?= 300
UNIT_EQUIV = REFERENCE_FILES="$(5)" CANDIDATE_FILES="$(6)" PARAMETERS="$(3)" CLOCKS="$(4)" SCAN=$(UNIT_EQUIV_SCAN) \
  THREADS=1 EQUIV_WALL=$(UNIT_EQUIV_WALL) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) YOSYS_EXE=$(YOSYS_EXE) \
  timeout $(CHECK_TIMEOUT) bash tools/unit_equiv.sh $(1) $(2)
UNIT_EQUIV_REJECTS = status=0; $(call UNIT_EQUIV,$(1),$(2),$(3),$(4),$(5),$(6)) || status=$$?; [ $$status -eq 1 ]
