lassign $argv out_dir cells_dir top period threads
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

# LIBRARIES AND CELLS
source [file join [file dirname [info script]] libraries.tcl]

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
