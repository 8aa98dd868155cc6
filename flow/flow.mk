LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/$(TOP)_func.sdc
# The router's results depend on its thread count, so the count is fixed here and a
# layout repeats exactly only at this count.
LAYOUT_CORES   ?= 8

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                     flow/tapcell.tcl flow/m7_reserve.tcl flow/pdn.tcl
PLACE_SCRIPTS     := flow/pin_order.cfg flow/pins.tcl flow/scan_procs.tcl flow/scan_stitch.tcl flow/place_pre.tcl \
                     flow/place_post.tcl flow/spares.tcl flow/place_detail_post.tcl flow/path_classes.tcl
CTS_SCRIPTS       := flow/backend.mk flow/cts_pre.tcl flow/scan_order.tcl flow/cts_post.tcl flow/timing_summary.tcl \
                     flow/clock_gates.tcl
GRT_SCRIPTS       := flow/route_pre.tcl flow/route_post.tcl flow/resize_down.tcl
FINAL_SCRIPTS     := flow/final_pre.tcl flow/final_post.tcl flow/clock_gates.tcl

# The stock flow runs each stage unconditionally through its do- targets, so the
# dependencies are kept here.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_DIR)) \
              OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
              LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
              LAYOUT_DONT_USE=$(abspath $(CELLS_DIR)/dont_use_layout.txt)

# FLOORPLAN
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(CELLS_DIR)/dont_use_layout.txt $(FLOORPLAN_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $@

floorplan: $(LAYOUT_DIR)/floorplan.odb

# PLACEMENT
$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(PLACE_SCRIPTS)
	$(LAYOUT_FLOW) do-place
	cp $(LAYOUT_RESULTS)/3_place.odb $@

# The placement checks, the early sign-off run and the picture read DEF.
$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.odb flow/write_def.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=3_place_def \
	  DEF_STAGE=3_place DEF_FILE=$(abspath $@)

place: $(LAYOUT_DIR)/place.def

# CI CHECKS
# Fails on unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, then holds the placed DEF to the floorplan and scan targets.
place-check: $(LAYOUT_DIR)/place.def
	status=0; \
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_check.tcl) RUN_LOG_NAME_STEM=3_place_check || status=1; \
	scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def --config flow/config.mk \
	  --pins flow/pin_order.cfg --lef $(FLOW_HOME)/platforms/asap7/lef || status=1; \
	exit $$status

# PICTURES
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_128x64.lef fakeregfile_128x64.lef)

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(LAYOUT_DIR)/place.def PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	$(PICTURE_EXE) -exit flow/picture.tcl

# The congestion map runs in the flow's environment, which holds the layer settings.
$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/grt.def flow/congestion_picture.tcl flow/route_pre.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(abspath flow/congestion_picture.tcl) RUN_LOG_NAME_STEM=5_1_grt_picture \
	  LAYOUT_DEF=$(abspath $<) PICTURE=$(abspath $@) PICTURE_LEFS="$(PICTURE_LEFS)"

$(LAYOUT_DIR)/route.png: $(LAYOUT_DIR)/final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	$(PICTURE_EXE) -exit flow/route_picture.tcl

layout-picture: $(LAYOUT_DIR)/place.png

congestion-picture: $(LAYOUT_DIR)/congestion.png

route-picture: $(LAYOUT_DIR)/route.png

# CLOCK TREE
# The tree and its repair run in one stage, so a change to either starts here.
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(CTS_SCRIPTS)
	$(LAYOUT_FLOW) do-cts
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

cts: $(LAYOUT_DIR)/cts.odb

# GLOBAL ROUTE
# Overflow, congestion and timing are judged here before detailed routing.
$(LAYOUT_DIR)/grt.odb: $(LAYOUT_DIR)/cts.odb $(GRT_SCRIPTS)
	$(LAYOUT_FLOW) do-5_1_grt
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $@

grt: $(LAYOUT_DIR)/grt.odb

# The congestion picture is drawn from this DEF.
$(LAYOUT_DIR)/grt.def: $(LAYOUT_DIR)/grt.odb flow/write_def.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=5_1_grt_def \
	  DEF_STAGE=5_1_grt DEF_FILE=$(abspath $@)

# DETAILED ROUTE, ANTENNAS AND FILLERS
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/grt.odb flow/route_detail_post.tcl
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LAYOUT_RESULTS)/5_route.odb $@

route: $(LAYOUT_DIR)/route.odb

# FINAL DEF AND MERGED GDS
# The routed netlist is held to the approved cell list before the DEF and GDS are taken.
# The DEF comes from the final database, since the stock final step drops the M7
# reservation from its own DEF and the top level needs to see it.
# The ECO's final step runs the same recipe in its own folder.
# $(call FINAL_OUTPUTS,FLOW,RESULTS,FOLDER)
define FINAL_OUTPUTS
$(1) do-finish do-gds
python3 scripts/approved_cells.py check --list $(CELL_LIST) $(addprefix --macro ,$(CELL_MACROS)) $(2)/6_final.v
$(1) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=6_final_def DEF_STAGE=6_final DEF_FILE=$(abspath $(3)/final.def)
cp $(2)/6_final.gds $(3)/final.gds
endef

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds &: $(LAYOUT_DIR)/route.odb $(FINAL_SCRIPTS) $(CELL_LIST)
	$(call FINAL_OUTPUTS,$(LAYOUT_FLOW),$(LAYOUT_RESULTS),$(LAYOUT_DIR))

final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

layout: final

.PHONY: floorplan place place-check layout-picture congestion-picture route-picture cts grt route final layout
