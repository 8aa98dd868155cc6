set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated with M5 and M6 values, not the platform's clock average,
# which is about three times as resistive. The trunks are routed on M5 to M7.
set_wire_rc -clock -layers {M6 M5}

# SRAM CLOCK GATES
# Every SRAM clock pin sits behind a clock gate of its wrapper. Each such gate leaves its
# clock net while the tree is built, so that the tree is balanced for the registers and
# register gates alone. cts_post.tcl feeds it again at the level of the register leaves.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    dict set clock_nets [$net getName] $net
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      utl::error FLW 952 "[$inst getName]/[[$iterm getMTerm] getName] is on the clock net [$net getName] with no clock gate."
    }
  }
}

set ::macro_clock_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set inst [$block findInst [get_full_name $gate]]
  set output [[$inst findITerm GCLK] getNet]
  set macro_pins {}
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL" || ![dict exists $clock_nets [$root getName]]} {
    utl::error FLW 953 "Clock gate [$inst getName] of [join $macro_pins] is on no clock net."
  }
  lappend ::macro_clock_gates [list $inst $root]
  $clock_pin disconnect
}
puts "SRAM clock gates taken off the clock nets: [llength $::macro_clock_gates]"

# SPARE FLOPS
# A spare flop sits where its group sits, often far from other ungated registers, so the
# tree builder would give it a leaf and a branch of its own and delay the rest of the tree
# to match. It leaves the clock while the tree is built, and cts_post.tcl hangs it on an
# ungated leaf of its domain, which the chains then follow.
source [file join [file dirname [info script]] scan_procs.tcl]
set registers {}
set spares {}
dict for {domain flops} [scan_domains $block] {
  foreach flop $flops {
    if {[string match spare_*_flop [$flop getName]]} {
      lappend spares $flop
    } else {
      lappend registers [list $domain {*}[$flop getLocation]]
    }
  }
}

# A spare flop takes the domain that holds most registers within SPARE_REACH of it, or the
# nearest register's where none is that close. A domain left without one takes the spare
# flop nearest to the centre of its registers, from a domain that has more than one.
set reach [expr {round($::env(SPARE_REACH) * [$block getDbUnitsPerMicron])}]
set spare_domains {}
foreach flop $spares {
  lassign [$flop getLocation] x y
  set near {}
  set nearest ""
  foreach entry $registers {
    lassign $entry domain register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance <= $reach} {
      dict incr near $domain
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $domain
      set nearest_distance $distance
    }
  }
  set choice $nearest
  set most 0
  dict for {domain count} $near {
    if {$count > $most} {
      set choice $domain
      set most $count
    }
  }
  lappend spare_domains $choice
}

foreach domain [lsort -unique [lmap entry $registers {lindex $entry 0}]] {
  if {$domain in $spare_domains} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach entry $registers {
    if {[lindex $entry 0] eq $domain} {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
      incr count
    }
  }
  set best ""
  for {set index 0} {$index < [llength $spares]} {incr index} {
    if {[llength [lsearch -all -exact $spare_domains [lindex $spare_domains $index]]] < 2} {
      continue
    }
    lassign [[lindex $spares $index] getLocation] x y
    set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lset spare_domains $best $domain
}

set ::spare_flops {}
foreach flop $spares domain $spare_domains {
  lappend ::spare_flops [list $flop [[$block findBTerm $domain] getNet]]
  [$flop findITerm CLK] disconnect
}
foreach domain [lsort -unique $spare_domains] {
  puts "Spare flops on $domain: [llength [lsearch -all -exact $spare_domains $domain]]"
}

# REGISTER GATE COPIES
# A register gate whose flops spread over more than a cluster's span gets a subtree of
# several levels below it, and the tree builder delays every other branch of the clock to
# match. The rd_clk tree went from 96 ps to 166 ps of insertion that way, for the 56 read
# address flops beside eight banks. Such a gate is copied once for each part of its flops
# that fits the span, each copy beside its part, with the same clock, enable and test enable.
proc split_flops {flops span} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $flops] < 2} {
    return [list $flops]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_location $index] $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_flops [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [split_flops [lrange $sorted $half end] $span]]
}

proc compare_location {index a b} {
  return [expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}]
}

set span [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set copies 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set inst [$block findInst [get_full_name $gate]]
  set output [[$inst findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] == 0 || [[[lindex $flops 0] getMaster] isBlock]} {
    continue
  }
  set parts [split_flops $flops $span]
  set number 0
  foreach part [lrange $parts 1 end] {
    incr number
    set name "[$inst getName]_copy$number"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clock_net [odb::dbNet_create $block "${name}_gclk"]
    $clock_net setSigType CLOCK
    [$copy findITerm GCLK] connect $clock_net
    set sum_x 0
    set sum_y 0
    foreach flop $part {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $clock_net
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Register gate copies for flops that spread over $::env(CLOCK_GATE_SPAN) um: $copies"
detailed_placement
