# FAST CORNER
# One corner only, so that every delay below is a fast-corner delay.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}

read_db $::env(MEASURE_DB)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(MEASURE_OUT) w]
puts $out "database [file normalize $::env(MEASURE_DB)]"
puts $out "corner fast"
puts $out "parasitics [file normalize $::env(MEASURE_SPEF)]"

# Clock network delay and clock pin of the launch and of the capture, read from the path
# report. A path from an input port has the reference register's clock and no launch pin.
proc path_clocks {text} {
  set section launch
  set result {}
  set edge_time ""
  set want_pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      set edge_time $time
    } elseif {[regexp {clock network delay \((\w+)\)} $line -> kind]} {
      if {$kind ne "propagated"} {
        return -code error "$section clock is $kind"
      }
      regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> delay time
      dict set result $section [expr {$time - $edge_time}]
      set want_pin $section
    } elseif {$want_pin eq "launch" && [string match "*input external delay*" $line]} {
      dict set result launch_pin port
      set want_pin ""
    } elseif {$want_pin ne "" && [regexp {^\s*(?:-?[0-9.]+\s+)?-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> pin]} {
      dict set result ${want_pin}_pin $pin
      set want_pin ""
    } elseif {[string match "*data arrival time*" $line]} {
      set section capture
    }
  }
  foreach key {launch capture launch_pin capture_pin} {
    if {![dict exists $result $key]} {
      return -code error "no $key clock in the report"
    }
  }
  return $result
}

# WORST HOLD PATH AT EACH ENDPOINT
# A load that is no timing endpoint (a logic pin) is measured through.
set endpoints [open $::env(HOLD_ENDPOINTS)]
set count 0
while {[gets $endpoints line] >= 0} {
  lassign $line mode name
  switch $mode {
    to { set objects [get_pins -quiet $name] ; set option -to }
    through { set objects [get_pins -quiet $name] ; set option -through }
    port { set objects [get_ports -quiet $name] ; set option -to }
    default { utl::error FLW 981 "Endpoint line not understood: $line" }
  }
  if {[llength $objects] != 1} {
    utl::error FLW 982 "$name names [llength $objects] objects in the database."
  }
  set worst ""
  foreach path_end [find_timing_paths $option $objects -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $out "none $mode $name"
    continue
  }
  with_output_to_variable text {sta::report_path_end $worst}
  if {[catch {path_clocks $text} clocks]} {
    utl::error FLW 983 "Hold path at $name: $clocks\n$text"
  }
  puts $out [format "hold %s %s %.3f %.3f %.3f %s %s %s" $mode $name [get_property $worst slack] \
    [dict get $clocks launch] [dict get $clocks capture] [dict get $clocks launch_pin] \
    [dict get $clocks capture_pin] [get_full_name [get_property $worst startpoint]]]
  incr count
}
close $endpoints
if {$count == 0} {
  utl::error FLW 984 "No endpoint was read from $::env(HOLD_ENDPOINTS)."
}
close $out
