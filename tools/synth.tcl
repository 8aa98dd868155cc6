lassign $argv out_dir cells_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# LIBRARIES AND CELLS
source [file join [file dirname [info script]] libraries.tcl]

# DESIGN
set_thread_count $threads
read_rtl -top pdcch_tx -ignore_assertions $rtl_files

# Registers keep their names and polarity so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules for the report; logic is still optimised across their borders.
set_keep_hierarchy -all -across -min_size 200

read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates of the RTL stay as placed, the always-open ones too.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/pdcch_tx.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# Worst paths by class, with ideal clocks and fan-out wires
set table_clocks {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  lappend table_clocks [get_pins [get_full_name $cell]/clk]
}
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_enables [get_pins [get_full_name $cell]/ENA]
}
proc report_class {file title args} {
  set handle [open $file a]
  puts $handle "# $title\n"
  close $handle
  report_checks -path_count 3 {*}$args >> $file
}

set paths_file $out_dir/paths_by_class.txt
file delete $paths_file
set flop_clocks {}
set flop_inputs {}
foreach cell [get_cells -filter "ref_name =~ DFF*"] {
  lappend flop_clocks [get_pins [get_full_name $cell]/CLK]
  lappend flop_inputs [get_pins [get_full_name $cell]/D]
}
report_class $paths_file "flop to flop" -from $flop_clocks -to $flop_inputs
report_class $paths_file "from a table SRAM, clk" -from $table_clocks
report_class $paths_file "into a clock gate enable, clk" -to $gate_enables
report_class $paths_file "into rd_clk" -to [get_clocks rd_clk]
report_class $paths_file "into pclk" -to [get_clocks pclk]

# Cells and area by unit: lanes and banks by instance, lane 0 also by stage
proc unit_of {name depth} {
  set path [lrange [split $name ./] 0 end-1]
  if {[string match g_* [lindex $path 0]]} {
    incr depth
  }
  set unit [join [lrange $path 0 [expr {$depth - 1}]] .]
  if {$unit eq ""} {
    return (top)
  }
  return $unit
}

set lane_prefix g_lane\[0\].u_lane.
set slvt_cells 0
set std_cells 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set area [get_property [get_property $cell liberty_cell] area]
  set keys [list unit,[unit_of $name 1]]
  if {[string first $lane_prefix $name] == 0} {
    lappend keys stage,[unit_of [string range $name [string length $lane_prefix] end] 2]
  }
  foreach key $keys {
    if {![info exists cells($key)]} {
      set cells($key) 0
      set flops($key) 0
      set areas($key) 0.0
    }
    incr cells($key)
    incr flops($key) [string match DFF* $master]
    set areas($key) [expr {$areas($key) + $area}]
  }
  if {[string match *_ASAP7_75t_* $master]} {
    incr std_cells
    incr slvt_cells [string match *_SL $master]
  }
}

set handle [open $out_dir/units.txt w]
foreach {table title} {unit Unit stage "Lane 0 stage"} {
  puts $handle [format "%-36s %8s %8s %10s" $title cells flops "area um2"]
  foreach key [lsort [array names cells $table,*]] {
    set label [string range $key [string length $table,] end]
    puts $handle [format "%-36s %8d %8d %10.1f" $label $cells($key) $flops($key) $areas($key)]
  }
  puts $handle ""
}
puts $handle [format "SLVT %d of %d standard cells (%.1f%%)" $slvt_cells $std_cells [expr {100.0 * $slvt_cells / $std_cells}]]
close $handle
