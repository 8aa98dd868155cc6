# CLOCK TREE
# LVT buffers only, as for the flops. The skew bound keeps every register on a port path
# within 30 ps of the mean, and the slew aim at the slow corner leaves the typical corner
# under 60 ps at the clock pins. Leaf clusters of up to 32 sinks: left to itself the tree
# builder split the spare groups' placement into clusters of 8 to 11 and built twice the
# clock buffers, 40 ps later, where release 1.2's tree had clusters of 20 to 33.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export CLOCK_GATE_SPAN = 40
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                      -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_slew 55 -sink_clustering_size 32
# A spare flop further than this from the ungated register that it hangs beside gets its own
# clock buffer: in release 1.4's first closing attempt one flop 30 um from any ungated
# register took its leaf to 60.8 ps of slew at TT, over the 60 ps limit.
export SPARE_CLOCK_REACH  = 10
export SPARE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export TIMING_SDC   = $(LAYOUT_SDC)

# An SRAM clock gate drives the macro's 25 fF clock pin beside it. The wrapper's ICGx1
# takes about 140 ps there at the slow corner, with a 290 ps slew, so the layout gives it
# the drive of a BUFx4 (52 ps and 77 ps with ICGx4).
export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_L

# The cells that trim an SRAM gate's pin after the tap passes, and again in the input hold
# stage on extracted wires: the gate cell and, for a gate with a tap buffer of its own, the
# buffer cell.
export SRAM_TRIM_GATES   = $(addsuffix _ASAP7_75t_L,ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC \
                             ICGx6p67DC ICGx8DC)
export SRAM_TRIM_BUFFERS = $(addsuffix _ASAP7_75t_L,BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24)

# REPAIR
# Setup repair aims at 50 ps at every stage, which leaves the routed layout well above the
# 60 ps that the slow corner must keep for later changes. The tree and global route stages
# pad hold only where it fails (a margin just under 0): their wire estimates left the ends
# that they padded to 8 ps 10 to 20 ps above it once routed, about one buffer too many on
# each. The routed repair pads to 9 ps on extracted wires, since sign-off read hold 3 ps worse
# than the flow's final report in release 1.1 and the SRAM pins must keep +5.6 ps.
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN  = -1

# GLOBAL ROUTE
# M2 and M3 carry most of the pin access, so they keep the largest reserve. M7 is
# reduced by its reserved stripes already, which the router sees as obstructions.
export GRT_LAYER_ADJUSTMENTS = M2 0.35 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.15
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_post.tcl
export RESIZE_SETUP_MARGIN   = 60

# DETAILED ROUTE AND FILLERS
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/route_detail_post.tcl
export ROUTED_HOLD_MARGIN           = 9
override export FILL_CELLS = $(foreach flavor,L R SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))

# FINAL
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_post.tcl
export GDS_ALLOW_EMPTY       = fake.*
