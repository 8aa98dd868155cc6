# RELEASE 1.3 ECO
# Release 1.2's routed database, rebuilt by the frozen flow, takes the delay cells of the fix
# list beside the first registers of its inputs. The router then routes the touched nets, and
# the stock final step writes the database, DEF and GDS of release 1.3.
ECO_DIR     := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(TOP)/base
ECO_FIXES   := eco/input_hold.txt
ECO_NETLIST := $(ECO_DIR)/route.v

# The layout's own flow call, working in the ECO's folder.
ECO_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(ECO_DIR))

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
	$(call FINAL_OUTPUTS,$(ECO_FLOW),$(ECO_RESULTS),$(ECO_DIR))

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_NETLIST)

.PHONY: eco

# PICTURE
$(ECO_DIR)/route.png: $(ECO_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	$(PICTURE_EXE) -exit flow/route_picture.tcl

eco-picture: $(ECO_DIR)/route.png

.PHONY: eco-picture
