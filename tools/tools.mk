# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
PICTURE_EXE ?= openroad
THREADS ?= 4

include scripts/cells.mk

# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavor,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,\
  $(lastword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*)))))
MACRO_LIBS := $(ASAP7_LIBS)/fakeram7_128x64.lib $(ASAP7_LIBS)/fakeregfile_128x64.lib
export CELL_LIBS MACRO_LIBS

# SOURCES
RTL_FILES := $(filter-out models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/pdcch_pkg.sv $(filter-out rtl/pdcch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# SIMULATION
# $(call SIM,FILE_LIST,TOP,OPTIONS)
SIM = $(SIM_EXE) sim -f $(1) --top $(2) $(3)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/pdcch_tx_func.sdc

# $(call SYNTH,OUT_DIR[,RTL_FILES])
SYNTH = $(SYNTH_EXE) tools/synth.tcl $(1) $(CELLS_DIR) $(SYNTH_SDC) $(THREADS) $(or $(2),$(RTL_FILES))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/libraries.tcl $(CELLS_DIR)/dont_use_synth.txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-6]|PROOF-001)\]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# EQUIVALENCE
# The layout's netlist replaces the synthesized one once its chains are stitched (EQUIV_SCAN = 1).
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_SCAN ?= 0
EQUIV_DIR := $(BUILD)/equiv

# $(call EQUIV,NETLIST,WORK_DIR,HINTS_DIR,SCAN)
EQUIV = RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) SCAN=$(4) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
  bash tools/equiv.sh $(1) $(2) $(3)

.SECONDEXPANSION:
equiv: $$(EQUIV_NETLIST)
	$(call EQUIV,$(EQUIV_NETLIST),$(EQUIV_DIR),$(EQUIV_HINTS),$(EQUIV_SCAN))

.PHONY: synth equiv

include tools/checks.mk
