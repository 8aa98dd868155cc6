# INPUT HOLD STAGE
# The routed database takes a delay cell beside the first register of each input whose hold
# slack with ideal input edges is low. The router then routes the touched nets, and the
# stock final step writes the released database, DEF and GDS.
ECO_DIR     := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(TOP)/base
ECO_NETLIST := $(ECO_DIR)/route.v

# FIX LIST
# Flat timing of the routed layout under the models' constraints, every mode and corner.
# An input under 3 ps anywhere gets a cell, since the models may differ from flat timing
# by up to 2 ps.
ECO_HOLD_WORK := $(BUILD)/input_hold
ECO_FIXES     := $(ECO_HOLD_WORK)/fixes.txt
ECO_HOLD_BELOW := 3
ECO_HOLD_VIEWS = VIEWS_LAYOUT=$(LAYOUT_DIR) VIEWS_WORK=$(ECO_HOLD_WORK) VIEWS_DIR=$(ECO_HOLD_WORK)/views

$(ECO_FIXES): $(LAYOUT_DIR)/final.def scripts/views.py flow/views_port_hold.tcl flow/views_corner.tcl \
              flow/views_extract.tcl flow/views_sdc.tcl $(foreach mode,$(VIEW_MODES),$(VIEWS_SDC_SOURCES_$(mode)))
	$(MAKE) --no-print-directory $(ECO_HOLD_VIEWS) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_HOLD_WORK)/port_hold_$(mode)_$(corner).txt))
	python3 scripts/views.py port-hold --layout $(LAYOUT_DIR) --below $(ECO_HOLD_BELOW) \
	  --out $(ECO_HOLD_WORK)/port_hold.txt --fixes $@ \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    --table $(mode):$(corner)=$(ECO_HOLD_WORK)/port_hold_$(mode)_$(corner).txt))

input-hold-fixes: $(ECO_FIXES)
	cat $<

.PHONY: input-hold-fixes

# The layout's own flow call, working in the ECO's folder.
ECO_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(ECO_DIR))

# SRAM CLOCK PINS
# Gates whose SRAM pin the routing left more than 8 ps from the register mean are trimmed
# with the tree stage's cells (SRAM_TRIM_GATES and SRAM_TRIM_BUFFERS), to 5 ps from the
# mean. A trim reroutes the gate's nets, which in a trial at 5 ps left the table's pin 14 ps
# off its estimate, so only the pins near the 10 ps limit are trimmed.
ECO_PIN_TOLERANCE := 8
ECO_PIN_AIM       := 5

# ROUTED DATABASE
$(ECO_DIR)/route.odb: $(LAYOUT_DIR)/route.odb eco/eco.tcl eco/eco.mk flow/backend.mk flow/clock_gates.tcl flow/scan_procs.tcl $(ECO_FIXES)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=5_0_release.odb ECO_FIXES=$(abspath $(ECO_FIXES)) ECO_PIN_TOLERANCE=$(ECO_PIN_TOLERANCE) \
	  ECO_PIN_AIM=$(ECO_PIN_AIM)
	cp $(ECO_RESULTS)/5_route.odb $@

$(ECO_DIR)/%.v: $(ECO_DIR)/%.odb flow/write_netlist.tcl
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$*_netlist \
	  NETLIST_ODB=$(abspath $<) NETLIST_FILE=$(abspath $@)
	test -s $@

# FINAL DEF AND MERGED GDS
$(ECO_DIR)/final.def $(ECO_DIR)/final.gds &: $(ECO_DIR)/route.odb $(FINAL_SCRIPTS) $(CELL_LIST)
	$(call FINAL_OUTPUTS,$(ECO_FLOW),$(ECO_RESULTS),$(ECO_DIR))

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_NETLIST)

.PHONY: eco

# PICTURE
$(ECO_DIR)/route.png: $(ECO_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	$(PICTURE_EXE) -exit flow/route_picture.tcl

eco-picture: $(ECO_DIR)/route.png

.PHONY: eco-picture

# SPARE GROUPS
# KLayout's Python module draws the released GDS with a box around each spare group.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(ECO_DIR)/spares.png: $(ECO_DIR)/final.gds $(ECO_DIR)/final.def scripts/spare_picture.py scripts/spare_spread.py
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --gds $(ECO_DIR)/final.gds --def $(ECO_DIR)/final.def --out $@

spare-picture: $(ECO_DIR)/spares.png

.PHONY: spare-picture

# RELEASE 1.4 BASE
# Checksums of release 1.4's final DEF and routed netlist, from make eco in a clean checkout
# of its commit. Release 1.5's ECO starts from this layout, so a rebuild must equal it.
base-check: $(ECO_DIR)/final.def $(ECO_NETLIST)
	cd $(ECO_DIR) && md5sum --check --strict $(abspath eco/release-1.4.md5)

.PHONY: base-check
