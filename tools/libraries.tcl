# LIBRARIES
# CELL_LIBS holds the standard cells and comes first, since the first library sets the units (ps, fF); the SRAMs'
# views are in ns and pF.
read_liberty $::env(CELL_LIBS)
read_liberty $::env(MACRO_LIBS)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_128x64.lef \
  $platform/lef/fakeregfile_128x64.lef]
flow_source $platform/setRC.tcl

# CELLS
# The script that sources this file sets cells_dir from its arguments.
set handle [open $cells_dir/dont_use_synth.txt]
set_dont_use -quiet [split [string trim [read $handle]]]
close $handle

# Flops and clock gates are LVT only, which the timing plan's flop-to-flop budget assumes.
set_dont_use {DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}

# SLVT logic stays allowed for the latest paths. It leaks about six times as much as LVT at SS, so it is priced up.
set_layout_estimate -figures {leak_price 0.3}
