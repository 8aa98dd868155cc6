# MEASURED BUILD
# Area by kind, hold buffers by class and the SRAM clock pins of a finished build. The
# rules read its files as they are and never start its flow, so another build folder can
# be measured with BREAKDOWN_BUILD=FOLDER, and its reports go to a folder of its own name.
# The synthesized netlist is the copy that the layout started from.
BREAKDOWN_BUILD   ?= $(BUILD)
BREAKDOWN_DIR     := $(BUILD)/breakdown/$(notdir $(abspath $(BREAKDOWN_BUILD)))
BREAKDOWN_RESULTS := $(BREAKDOWN_BUILD)/layout/results/asap7/$(TOP)/base
BREAKDOWN_SYNTH   := $(BREAKDOWN_RESULTS)/1_2_yosys.v
BREAKDOWN_ROUTED  := $(BREAKDOWN_RESULTS)/6_final.v
BREAKDOWN_SIGNOFF := $(BREAKDOWN_BUILD)/signoff/$(TOP)/report.json
BREAKDOWN_LEF     := $(FLOW_HOME)/platforms/asap7/lef
BREAKDOWN_CORES   ?= 4
BREAKDOWN_BAD     := $(BREAKDOWN_DIR)/bad

BREAKDOWN_FLOW = $(LAYOUT_FLOW) run NUM_CORES=$(BREAKDOWN_CORES) WORK_HOME=$(abspath $(BREAKDOWN_DIR)/work)

# AREA BY KIND
# The routed total must equal sign-off's cell_area_um2 for the same final DEF.
# $(call AREA_REPORT,ROUTED_NETLIST,OUT)
AREA_REPORT = python3 scripts/area_report.py --synth $(BREAKDOWN_SYNTH) --routed $(1) \
  --signoff $(BREAKDOWN_SIGNOFF) --def $(BREAKDOWN_BUILD)/layout/final.def --lef $(BREAKDOWN_LEF) \
  --config flow/config.mk --out $(2)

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

.PHONY: area-report area-report-bad
