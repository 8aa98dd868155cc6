# RELEASE 1.3 ECO
# Release 1.2's routed database, rebuilt by the frozen flow, takes the delay cells of the fix
# list beside the first registers of its inputs. The router then routes the touched nets, and
# the stock final step writes the database, DEF and GDS of release 1.3.
ECO_DIR     := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(TOP)/base
ECO_FIXES   := eco/input_hold.txt
ECO_NETLIST := $(ECO_DIR)/route.v

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_DIR)) \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
           LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
           LAYOUT_DONT_USE=$(abspath $(CELLS_DIR)/dont_use_layout.txt)

# ROUTED DATABASE
$(ECO_DIR)/route.odb: $(LAYOUT_DIR)/route.odb eco/eco.tcl $(ECO_FIXES)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/5_route.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=5_0_release.odb ECO_FIXES=$(abspath $(ECO_FIXES))
	cp $(ECO_RESULTS)/5_route.odb $@

$(ECO_DIR)/%.v: $(ECO_DIR)/%.odb flow/write_netlist.tcl
	rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$*_netlist \
	  NETLIST_ODB=$(abspath $<) NETLIST_FILE=$(abspath $@)
	test -s $@

# FINAL DEF AND MERGED GDS
$(ECO_DIR)/final.def $(ECO_DIR)/final.gds &: $(ECO_DIR)/route.odb $(FINAL_SCRIPTS) $(CELL_LIST)
	$(ECO_FLOW) do-finish do-gds
	python3 scripts/approved_cells.py check --list $(CELL_LIST) $(addprefix --macro ,$(CELL_MACROS)) \
	  $(ECO_RESULTS)/6_final.v
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=6_final_def \
	  DEF_STAGE=6_final DEF_FILE=$(abspath $(ECO_DIR)/final.def)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_NETLIST)

.PHONY: eco

# PICTURE
$(ECO_DIR)/route.png: $(ECO_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	$(PICTURE_EXE) -exit flow/route_picture.tcl

eco-picture: $(ECO_DIR)/route.png

.PHONY: eco-picture
