export DESIGN_NAME = pdcch_tx
export PLATFORM    = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# INPUTS
LAYOUT_NETLIST ?= $(PROJECT_ROOT)/build/synth/pdcch_tx.v
LAYOUT_SDC     ?= $(PROJECT_ROOT)/constraints/pdcch_tx_func.sdc

export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE            = $(LAYOUT_SDC)

# LIBRARIES
# Flops and clock gates are LVT, so LVT comes first: the platform takes taps, ties and fillers from it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design config, so only an override holds.
# Besides the platform's own exclusions it takes the cells withdrawn from the approved
# list, DFFHQx4, which has no scan twin, and RVT flops, so that repair keeps flops LVT.
LAYOUT_DONT_USE ?= $(PROJECT_ROOT)/build/cells/dont_use_layout.txt
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DHL* DLL* DFFHQx4* \
                                 DFFHQN*_R SDFH*_R $(file < $(LAYOUT_DONT_USE))

# FLOORPLAN
# The outline is fixed from the netlist frozen for layout (plan, Floorplan): 48% starting
# utilization at 1.6:1, with the core 2.16 um inside the die on every side.
export DIE_AREA  = 0 0 192.672 120.150
export CORE_AREA = 2.16 2.16 190.512 117.990
FLOORPLAN_UTILIZATION        = 48
FLOORPLAN_UTILIZATION_SPREAD = 8
FLOORPLAN_ASPECT             = 1.6

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_MASTER    = SDFHx%_ASAP7_75t_L

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export BANK_ORIENTATIONS   = MY R0 MY R0
export TABLE_ORIENTATION   = MY
export MACRO_HALO          = 1.08
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

# TAPS
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25

# M7 RESERVATION AND POWER GRID
export M7_RESERVED_TRACKS = 4
export M7_RESERVE_PERIOD  = 12
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/m7_reserve.tcl
export PDN_TCL     = $(FLOW_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# PINS
export PIN_ORDER            = $(FLOW_SCRIPTS)/pin_order.cfg
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

# PLACEMENT
export SCAN_CHAINS        = 24
export SCAN_CHAIN_LIMIT   = 800
export SCAN_DOMAIN_ORDER  = clk rd_clk pclk
# A chain ends on a flop that reset clears, found with the synchronized resets held at
# the last synchronizer stage (QN high while reset is asserted), and never on a first stage.
export SCAN_RESET_PINS    = u_core_reset.stage2_n*/QN u_apb_reset.stage2_n*/QN u_read_reset.stage2_n*/QN
export SCAN_RESET_LEVEL   = 1
export SCAN_END_EXCLUDE   = *.meta* *.stage1_n* spare_*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# SPARE GROUPS
# A group takes two rows, the scan flop (SCAN_FLOP_MASTER, drive 1) in the first. Every
# gate input and the flop's D are tied low. The high tie is left open for a change that
# needs a constant one.
export SPARE_ROW_1   = flop xor=XOR2xp5_ASAP7_75t_R tielo=TIELOx1_ASAP7_75t_R tiehi=TIEHIx1_ASAP7_75t_R
export SPARE_ROW_2   = inv0=INVx1_ASAP7_75t_R inv1=INVx1_ASAP7_75t_R nand0=NAND2xp5_ASAP7_75t_R \
                       nand1=NAND2xp5_ASAP7_75t_R nor0=NOR2xp67_ASAP7_75t_R nor1=NOR2xp67_ASAP7_75t_R \
                       aoi21=AOI21xp5_ASAP7_75t_R oai21=OAI21xp5_ASAP7_75t_R aoi22=AOI22xp5_ASAP7_75t_R \
                       buf=BUFx2_ASAP7_75t_R
# The pitch leaves 3 um of the 20 um rule for the group's width and for legalization; a
# control register further than the reach from every group gets one of its own.
export SPARE_PITCH   = 17
export SPARE_REACH   = 16
export SPARE_CONTROL_REGISTERS = u_apb.* u_cfg.* u_ingress.* u_slot_ctrl.* u_writer.* u_read.* \
                                 g_lane*.u_lane.u_code.* g_lane*.u_lane.u_prep.*
export SPARE_CONTROL_EXCLUDE   = g_lane*.u_lane.u_code.u_* g_lane*.u_lane.u_prep.u_* u_writer.bank_wdata*

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_detail_post.tcl
export SKIP_REPORT_METRICS    = 1
include $(FLOW_SCRIPTS)/backend.mk
