# MEASURED BUILD
# Area by kind, hold buffers by class and the SRAM clock pins of a finished build. The
# rules read its files as they are and never start its flow, so another build folder can
# be measured with BREAKDOWN_BUILD=FOLDER, and its reports go to a folder of its own name.
# The synthesized netlist is the copy that the layout started from.
# BREAKDOWN_LAYOUT and BREAKDOWN_SIGNOFF take the ECO's layout and its sign-off report, with
# BREAKDOWN_NAME for the reports' folder.
BREAKDOWN_BUILD   ?= $(BUILD)
BREAKDOWN_LAYOUT  ?= $(BREAKDOWN_BUILD)/layout
BREAKDOWN_NAME    ?= $(notdir $(abspath $(BREAKDOWN_BUILD)))
BREAKDOWN_DIR     := $(BUILD)/breakdown/$(BREAKDOWN_NAME)
BREAKDOWN_RESULTS := $(BREAKDOWN_LAYOUT)/results/asap7/$(TOP)/base
BREAKDOWN_SYNTH   := $(BREAKDOWN_BUILD)/layout/results/asap7/$(TOP)/base/1_2_yosys.v
BREAKDOWN_ROUTED  := $(BREAKDOWN_RESULTS)/6_final.v
BREAKDOWN_SIGNOFF ?= $(BREAKDOWN_BUILD)/signoff/$(TOP)/report.json
# Sign-off's reference netlist where it is not the layout's own synthesis, as after an ECO
BREAKDOWN_REFERENCE ?=
BREAKDOWN_LEF     := $(FLOW_HOME)/platforms/asap7/lef
BREAKDOWN_CORES   ?= 4
BREAKDOWN_BAD     := $(BREAKDOWN_DIR)/bad

BREAKDOWN_FLOW = $(LAYOUT_FLOW) run NUM_CORES=$(BREAKDOWN_CORES) WORK_HOME=$(abspath $(BREAKDOWN_DIR)/work)

# AREA BY KIND
# The routed total must equal sign-off's cell_area_um2 for the same final DEF.
# $(call AREA_REPORT,ROUTED_NETLIST,OUT)
AREA_REPORT = python3 scripts/area_report.py --synth $(BREAKDOWN_SYNTH) --routed $(1) \
  --signoff $(BREAKDOWN_SIGNOFF) --def $(BREAKDOWN_LAYOUT)/final.def --lef $(BREAKDOWN_LEF) \
  $(if $(BREAKDOWN_REFERENCE),--reference $(BREAKDOWN_REFERENCE)) --config flow/config.mk --out $(2)

$(BREAKDOWN_DIR)/area.txt: $(BREAKDOWN_SYNTH) $(BREAKDOWN_ROUTED) $(BREAKDOWN_SIGNOFF) \
                           scripts/area_report.py scripts/netlist.py scripts/check_floorplan.py
	mkdir -p $(@D)
	$(call AREA_REPORT,$(BREAKDOWN_ROUTED),$@.tmp)
	mv $@.tmp $@

area-report: $(BREAKDOWN_DIR)/area.txt

# A routed netlist without its first hold buffer no longer adds up to the signed-off area.
area-report-bad: $(BREAKDOWN_ROUTED)
	mkdir -p $(BREAKDOWN_BAD)
	python3 scripts/break_netlist.py $(BREAKDOWN_ROUTED) $(BREAKDOWN_BAD)/without_hold.v --drop-hold
	$(call MUST_FAIL,$(BREAKDOWN_BAD)/area.log,is not sign-off.s cell_area_um2,\
	  $(call AREA_REPORT,$(BREAKDOWN_BAD)/without_hold.v,$(BREAKDOWN_BAD)/area.txt))

# HOLD BUFFERS BY CLASS
# The loads past the hold buffers are timed at the fast corner alone, and the count
# script's total must match the classes.
# $(call HOLD_ENDPOINTS,ROUTED_NETLIST,OUT)
HOLD_ENDPOINTS = python3 scripts/hold_classes.py endpoints $(1) --lef $(BREAKDOWN_LEF) --out $(2)

# $(call HOLD_SKEW,ENDPOINTS,LOG_STEM,OUT)
HOLD_SKEW = $(BREAKDOWN_FLOW) RUN_SCRIPT=$(abspath flow/hold_skew.tcl) RUN_LOG_NAME_STEM=$(2) \
  MEASURE_DB=$(abspath $(BREAKDOWN_RESULTS)/6_final.odb) MEASURE_SPEF=$(abspath $(BREAKDOWN_RESULTS)/6_final.spef) \
  HOLD_ENDPOINTS=$(abspath $(1)) MEASURE_OUT=$(abspath $(3))

# $(call HOLD_REPORT,TIMING,OUT)
HOLD_REPORT = python3 scripts/hold_classes.py report $(BREAKDOWN_ROUTED) --lef $(BREAKDOWN_LEF) \
  --timing $(1) --count $(BREAKDOWN_DIR)/hold_count.txt --out $(2)

$(BREAKDOWN_DIR)/hold_endpoints.txt: $(BREAKDOWN_ROUTED) scripts/hold_classes.py scripts/netlist.py
	mkdir -p $(@D)
	$(call HOLD_ENDPOINTS,$<,$@.tmp)
	mv $@.tmp $@

$(BREAKDOWN_DIR)/hold_timing.txt: $(BREAKDOWN_DIR)/hold_endpoints.txt $(BREAKDOWN_RESULTS)/6_final.odb \
                                  $(BREAKDOWN_RESULTS)/6_final.spef $(LAYOUT_SDC) flow/hold_skew.tcl
	$(call HOLD_SKEW,$<,hold_skew,$@.tmp) > $(BREAKDOWN_DIR)/hold_skew.log 2>&1 || { tail -5 $(BREAKDOWN_DIR)/hold_skew.log; exit 1; }
	mv $@.tmp $@

$(BREAKDOWN_DIR)/hold_count.txt: $(BREAKDOWN_ROUTED) scripts/hold_buffers.py
	mkdir -p $(@D)
	python3 scripts/hold_buffers.py $< > $@.tmp
	mv $@.tmp $@

$(BREAKDOWN_DIR)/hold.txt: $(BREAKDOWN_DIR)/hold_timing.txt $(BREAKDOWN_DIR)/hold_count.txt
	$(call HOLD_REPORT,$<,$@.tmp)
	mv $@.tmp $@

hold-report: $(BREAKDOWN_DIR)/hold.txt

# Three inputs that must be refused: a hold buffer whose output is left open, a load name
# that the database does not hold, and a timing file that lacks one load.
hold-report-bad: $(BREAKDOWN_DIR)/hold_timing.txt $(BREAKDOWN_DIR)/hold_count.txt
	mkdir -p $(BREAKDOWN_BAD)
	python3 scripts/break_netlist.py $(BREAKDOWN_ROUTED) $(BREAKDOWN_BAD)/open_hold.v --cut-hold
	$(call MUST_FAIL,$(BREAKDOWN_BAD)/hold_endpoints.log,has no class,\
	  $(call HOLD_ENDPOINTS,$(BREAKDOWN_BAD)/open_hold.v,$(BREAKDOWN_BAD)/hold_endpoints.txt))
	{ head -1 $(BREAKDOWN_DIR)/hold_endpoints.txt; echo "to no_such_flop/D"; } > $(BREAKDOWN_BAD)/unknown_endpoint.txt
	$(call MUST_FAIL,$(BREAKDOWN_BAD)/hold_skew.log,FLW-0982,\
	  $(call HOLD_SKEW,$(BREAKDOWN_BAD)/unknown_endpoint.txt,hold_skew_bad,$(BREAKDOWN_BAD)/hold_timing.txt))
	sed '5d' $(BREAKDOWN_DIR)/hold_timing.txt > $(BREAKDOWN_BAD)/hold_timing.txt
	$(call MUST_FAIL,$(BREAKDOWN_BAD)/hold.log,is not in,\
	  $(call HOLD_REPORT,$(BREAKDOWN_BAD)/hold_timing.txt,$(BREAKDOWN_BAD)/hold.txt))

# SRAM CLOCK PINS
# The clock gate report of the final stage, made again from the final database at both
# corners: each SRAM clock pin against the mean of its clock's registers, and the means
# at the port registers.
# $(call GATE_REPORT,DATABASE,LOG_STEM,OUT_NAME)
GATE_REPORT = $(BREAKDOWN_FLOW) RUN_SCRIPT=$(abspath flow/measure_gates.tcl) RUN_LOG_NAME_STEM=$(2) \
  MEASURE_DB=$(abspath $(1)) MEASURE_SDC=$(abspath $(BREAKDOWN_RESULTS)/6_final.sdc) \
  MEASURE_SPEF=$(abspath $(BREAKDOWN_RESULTS)/6_final.spef) REPORTS_DIR=$(abspath $(BREAKDOWN_DIR)) \
  GATES_REPORT=$(3)

$(BREAKDOWN_DIR)/gates.txt: $(BREAKDOWN_RESULTS)/6_final.odb $(BREAKDOWN_RESULTS)/6_final.sdc \
                            $(BREAKDOWN_RESULTS)/6_final.spef flow/measure_gates.tcl flow/clock_gates.tcl
	mkdir -p $(@D)
	$(call GATE_REPORT,$<,measure_gates,gates.txt.tmp) > $(BREAKDOWN_DIR)/gates.log 2>&1 || { tail -5 $(BREAKDOWN_DIR)/gates.log; exit 1; }
	mv $@.tmp $@
	cat $@

gate-report: $(BREAKDOWN_DIR)/gates.txt

# The placed database has no clock tree to measure.
gate-report-bad:
	mkdir -p $(BREAKDOWN_BAD)
	$(call MUST_FAIL,$(BREAKDOWN_BAD)/gates.log,FLW-0958,\
	  $(call GATE_REPORT,$(BREAKDOWN_BUILD)/layout/place.odb,measure_gates_bad,bad/gates.txt))

breakdown: area-report hold-report gate-report

breakdown-bad: area-report-bad hold-report-bad gate-report-bad

.PHONY: area-report area-report-bad hold-report hold-report-bad gate-report gate-report-bad breakdown breakdown-bad
