# LIBRARIES
# The flow itself times only slow and fast, so the typical list comes from the platform.
set corner $::env(MEASURE_CORNER)
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  default {
    utl::error FLW 963 "Unknown corner $corner."
  }
}
foreach library $libraries {
  read_liberty $library
}

# DATABASE AND PARASITICS
# The SPEF goes in before the constraints, because the port budgets pick their reference
# register from the clock arrivals at the time the SDC is read.
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  set parasitics "extracted [file normalize $::env(MEASURE_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {![string match extracted* $parasitics]} {
  estimate_parasitics -placement
}

set out [open $::env(MEASURE_OUT) w]
puts $out "database [file normalize $::env(MEASURE_DB)]"
puts $out "corner $corner"
puts $out "parasitics $parasitics"

# PORT REGISTERS
source [file join [file dirname [info script]] clock_gates.tcl]
set port_registers [port_registers]
if {[dict size $port_registers] == 0} {
  utl::error FLW 964 "No port register was found."
}

# CLOCK ARRIVALS
# Each register's arrival is read as early and late, with the derates of the SDC. A
# register that hangs on the clock port's own net has no tree above it.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    dict set clock_nets $port [[$block findBTerm $port] getNet]
  }
}

set found_clocks {}
set arrivals {}
set without_tree 0
dict for {inst_name pin} $port_registers {
  set pin_name [get_full_name $pin]
  set iterm [[$block findInst $inst_name] findITerm [string range $pin_name [string last / $pin_name]+1 end]]
  set net [$iterm getNet]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    utl::error FLW 965 "No rising clock arrival could be read at [get_full_name $pin]: $text"
  }
  foreach {port port_net} $clock_nets {
    if {[$port_net getId] == [$net getId]} {
      incr without_tree
    }
  }
  dict set found_clocks $clock 1
  dict set arrivals $inst_name $late
  puts $out "latency $clock $inst_name $early $late"
}
if {$without_tree > 0} {
  utl::error FLW 966 "$without_tree port registers are clocked straight from a clock port, so the database has no clock tree."
}
foreach clock [all_clocks] {
  if {![dict exists $found_clocks [get_name $clock]]} {
    utl::error FLW 967 "Clock [get_name $clock] has no port register."
  }
}

# LONGEST PORT PATHS
# The delay inside the block runs from the port to the register's data pin, or from the
# register's clock pin to the port, so it leaves out the outside delay and the tree. The
# points of a path from a register begin at its output, so its clock pin's late arrival
# is taken from the arrivals above.
foreach group $::env(MEASURE_GROUPS) {
  set inputs {}
  set outputs {}
  foreach port [get_ports ${group}_*] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach {direction ports option} [list input $inputs -from output $outputs -to] {
    # An empty list would let the search take paths from anywhere.
    if {[llength $ports] == 0} {
      utl::error FLW 970 "No $direction port matches ${group}_*."
    }
    set longest ""
    foreach timing_path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 \
                           -endpoint_path_count 1] {
      set points [get_property $timing_path points]
      set end [lindex $points end]
      if {$direction eq "input"} {
        set start_name [get_full_name [get_property [lindex $points 0] pin]]
        set start_arrival [get_property [lindex $points 0] arrival]
      } else {
        set start_name [get_full_name [[get_property $timing_path startpoint] instance]]
        if {![dict exists $arrivals $start_name]} {
          utl::error FLW 969 "$start_name launches to a port but has no clock arrival."
        }
        set start_arrival [dict get $arrivals $start_name]
      }
      set delay [expr {[get_property $end arrival] - $start_arrival}]
      if {$longest eq "" || $delay > [lindex $longest 0]} {
        set longest [list $delay [get_property $timing_path slack] $start_name [get_full_name [get_property $end pin]]]
      }
    }
    if {$longest eq ""} {
      utl::error FLW 968 "No timed path found for the $direction ports of ${group}_."
    }
    lassign $longest delay slack start_name end_name
    puts $out [format "port_path %s %s %.3f %.3f %s %s" $group $direction $delay $slack $start_name $end_name]
  }
}
close $out
