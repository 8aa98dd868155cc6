MEASURE_LAYOUT  ?= $(ECO_DIR)
MEASURE_RESULTS ?= $(ECO_RESULTS)
MEASURE_DIR     := $(MEASURE_LAYOUT)/measure
MEASURE_CORNERS := slow typical fast
MEASURE_CLOCKS  := clk rd_clk pclk
MEASURE_GROUPS  := dci map apb
MEASURE_CORES   ?= 2

MEASURE_FLOW = $(LAYOUT_FLOW) run NUM_CORES=$(MEASURE_CORES)

# RELEASED LAYOUT
# Both scripts read the input hold stage's final database and its extracted SPEF, which are
# written together with its final DEF.
MEASURE_DB   := $(MEASURE_RESULTS)/6_final.odb
MEASURE_SPEF := $(MEASURE_RESULTS)/6_final.spef

$(MEASURE_DIR)/utilization.txt: $(MEASURE_LAYOUT)/final.def flow/measure_utilization.tcl
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_FLOW) RUN_SCRIPT=$(abspath flow/measure_utilization.tcl) RUN_LOG_NAME_STEM=measure_utilization \
	  MEASURE_DB=$(abspath $(MEASURE_DB)) MEASURE_OUT=$(abspath $@.tmp)
	mv $@.tmp $@

$(MEASURE_DIR)/timing_%.txt: $(MEASURE_LAYOUT)/final.def $(LAYOUT_SDC) flow/measure_timing.tcl flow/clock_gates.tcl
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_FLOW) RUN_SCRIPT=$(abspath flow/measure_timing.tcl) RUN_LOG_NAME_STEM=measure_timing_$* \
	  MEASURE_DB=$(abspath $(MEASURE_DB)) MEASURE_SPEF=$(abspath $(MEASURE_SPEF)) MEASURE_CORNER=$* \
	  MEASURE_GROUPS="$(MEASURE_GROUPS)" MEASURE_OUT=$(abspath $@.tmp)
	mv $@.tmp $@

MEASURE_TIMING := $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/timing_$(corner).txt)

# $(call MEASURE_REPORT,TIMING_FILES,OUT)
MEASURE_REPORT = python3 scripts/measure_report.py --utilization $(MEASURE_DIR)/utilization.txt \
  $(addprefix --timing ,$(1)) --corners $(MEASURE_CORNERS) --clocks $(MEASURE_CLOCKS) \
  --groups $(MEASURE_GROUPS) --out $(2)

$(MEASURE_DIR)/report.txt: $(MEASURE_DIR)/utilization.txt $(MEASURE_TIMING) scripts/measure_report.py
	$(call MEASURE_REPORT,$(MEASURE_TIMING),$@)
	cat $@

measure: $(MEASURE_DIR)/report.txt

# BAD INPUTS
# Each script must stop on an input that it cannot measure: the floorplan database, whose
# cells are not placed yet, the placed database, which has no clock tree, and a slow-corner
# timing file without its apb_ paths.
MEASURE_BAD := $(MEASURE_DIR)/bad

# $(call MUST_FAIL,LOG,MESSAGE,COMMAND)
MUST_FAIL = if $(3) > $(1) 2>&1; then echo "passed where it must fail: $(1)"; exit 1; fi; \
  grep -q '$(2)' $(1) || { tail -5 $(1); echo "failed without '$(2)': $(1)"; exit 1; }; \
  echo "failed as expected with '$(2)': $(1)"

measure-bad: $(MEASURE_DIR)/utilization.txt $(MEASURE_TIMING)
	mkdir -p $(MEASURE_BAD)
	$(call MUST_FAIL,$(MEASURE_BAD)/utilization.log,FLW-0961,\
	  $(MEASURE_FLOW) RUN_SCRIPT=$(abspath flow/measure_utilization.tcl) RUN_LOG_NAME_STEM=measure_bad_utilization \
	  MEASURE_DB=$(abspath $(LAYOUT_DIR)/floorplan.odb) MEASURE_OUT=$(abspath $(MEASURE_BAD)/utilization.txt))
	$(call MUST_FAIL,$(MEASURE_BAD)/timing.log,FLW-0966,\
	  $(MEASURE_FLOW) RUN_SCRIPT=$(abspath flow/measure_timing.tcl) RUN_LOG_NAME_STEM=measure_bad_timing \
	  MEASURE_DB=$(abspath $(LAYOUT_DIR)/place.odb) MEASURE_SPEF= MEASURE_CORNER=slow \
	  MEASURE_GROUPS="$(MEASURE_GROUPS)" MEASURE_OUT=$(abspath $(MEASURE_BAD)/timing_slow.txt))
	grep -v '^port_path apb' $(MEASURE_DIR)/timing_slow.txt > $(MEASURE_BAD)/timing_slow.txt
	$(call MUST_FAIL,$(MEASURE_BAD)/report.log,no apb_ input path at the slow corner,\
	  $(call MEASURE_REPORT,$(MEASURE_BAD)/timing_slow.txt $(filter-out %/timing_slow.txt,$(MEASURE_TIMING)),\
	  $(MEASURE_BAD)/report.txt))

.PHONY: measure measure-bad
