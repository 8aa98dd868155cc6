source [file join [file dirname [info script]] views_corner.tcl]

read_corner_libraries $::env(VIEW_CORNER)
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
foreach sdc $::env(VIEWS_FLAT_SDCS) {
  read_sdc $sdc
}

# UNTIMED PORTS
# A port is untimed when the timer finds no path from it (inputs) or to it (outputs). The
# worst path each way is kept, by its start and end, for the comparison of two readings.
proc path_line {side path} {
  list path $side [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.3f [get_property $path slack]]
}

set clock_ports [clock_port_names]

set table [open $::env(VIEWS_FLAT_READING).part w]
set ports {}
foreach port [get_ports -filter "direction == input || direction == output"] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $table [list port $name $direction clock]
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths {}
  foreach delay {max min} {
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
      lappend paths [path_line $delay $path]
    }
  }
  set timed [expr {[llength $paths] ? "timed" : "untimed"}]
  puts $table [list port $name $direction $timed]
  foreach line $paths {
    puts $table $line
  }
}

# REGISTERS WITHOUT A RISING CLOCK EDGE
# Behind a gate that passes only the falling edge a register still lists its clock, so
# the rising arrival at its clock pin is what tells.
set unclocked 0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}
puts $table [list registers $registers unclocked $unclocked]

# WORST PATHS
# The same start and end, read before and after a change of constraints, show whether it
# moved any slack that was already timed.
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $table [path_line $delay $path]
  }
}
close $table
file rename -force $::env(VIEWS_FLAT_READING).part $::env(VIEWS_FLAT_READING)
