source [file join [file dirname [info script]] views_corner.tcl]

# DESIGN
# Either the routed netlist with its parasitics, or the model alone in a wrapper.
if {$::env(VIEW_SIDE) eq "flat"} {
  read_corner_libraries $::env(VIEW_CORNER)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_TOP)
}
read_sdc $::env(VIEWS_CHECK_SDC)

# PORT SLACKS
set table [open $::env(VIEWS_PORTS).part w]
foreach port [lsort [get_ports -filter "direction == input || direction == output"]] {
  puts $table [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $table
file rename -force $::env(VIEWS_PORTS).part $::env(VIEWS_PORTS)

# REFERENCE ARRIVALS
# The early clock arrival at each input's reference register, from which its minimum
# input delay counts in the block's own constraints.
if {$::env(VIEW_SIDE) eq "flat"} {
  set references [open $::env(VIEWS_REFERENCES)]
  set arrivals [open $::env(VIEWS_ARRIVALS).part w]
  while {[gets $references line] >= 0} {
    lassign [split $line \t] port pin
    set arrival [get_property [get_pins $pin] arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$port: no early rising clock arrival at its reference pin $pin"
    }
    puts $arrivals [join [list $port $pin [format %.3f $arrival]] \t]
  }
  close $references
  close $arrivals
  file rename -force $::env(VIEWS_ARRIVALS).part $::env(VIEWS_ARRIVALS)
}
