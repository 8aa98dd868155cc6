lassign $argv out_dir cells_dir top period threads
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

# LIBRARIES
# The same libraries, wire figures and cell bars as synth.tcl.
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
set handle [open $cells_dir/dont_use_synth.txt]
set_dont_use -quiet [split [string trim [read $handle]]]
close $handle

set_dont_use {DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
set_layout_estimate -figures {leak_price 0.3}

# DESIGN
# The other units are boxes, so each unit counts its own cells only.
set_thread_count $threads
set options {}
foreach box $::env(UNIT_BOXES) {
  lappend options -blackbox $box
}
foreach parameter $::env(UNIT_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$options $rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
# The unit's own clock period stands in for the block's constraints.
synthesize -period $period
write_netlist -flat $out_dir/$top.v

# STANDARD CELLS
set cells 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr cells
  incr flops [string match DFF* $master]
  set area [expr {$area + [get_property [get_property $cell liberty_cell] area]}]
}

set handle [open $out_dir/cells.txt w]
puts $handle [format "%s %d %d %.2f" $top $cells $flops $area]
close $handle
