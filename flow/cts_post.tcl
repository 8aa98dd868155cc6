# REGISTER TREE LEAVES
# A leaf is a net of the tree that drives register clock pins, reached from the clock port
# through buffers and an even number of inverters. Clock gates end the search, so an SRAM
# gate joins the ungated tree of its root.
proc clock_leaves {net inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
      continue
    }
    set cell [lindex $cell 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
}

# SRAM CLOCK GATES
# Each gate is fed from the net that drives the nearest leaf buffer and is placed beside
# its SRAM pin, in the place of a leaf buffer. The pin then sees the latency of a leaf,
# late by what the gate takes over a leaf buffer, and loads no register leaf with its 25 fF.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
foreach entry $::macro_clock_gates {
  lassign $entry gate root
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  foreach leaf [clock_leaves $root 0] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No register tree leaf found on [$root getName] for [$gate getName]."
  }

  set feed $best
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set feed [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $feed
  $gate swapMaster $gate_master
  $output setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "[$gate getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName], fed from [$feed getName]"
}
detailed_placement
check_placement -verbose

# SPARE FLOPS
# Each spare flop joins the ungated leaf with a register nearest to it, never a leaf that
# only another spare flop's buffer feeds. Ungated registers are sparse, so a flop further
# than SPARE_CLOCK_REACH from that register gets a buffer of its own beside it, which keeps
# the long wire off the leaf and the slew at the flop low.
set block [ord::get_db_block]
set reach [expr {round($::env(SPARE_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster $::env(SPARE_CLOCK_BUFFER)]
set buffered 0
foreach entry $::spare_flops {
  lassign $entry flop root
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf [clock_leaves $root 0] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
          [string match spare_*_flop [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $leaf $sink_x $sink_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "No ungated leaf found on [$root getName] for [$flop getName]."
  }
  lassign $best leaf sink_x sink_y
  if {$best_distance <= $reach} {
    [$flop findITerm CLK] connect $leaf
    continue
  }
  set name "clkbuf_[$flop getName]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  [$flop findITerm CLK] connect $net
  $buffer setLocation $sink_x $sink_y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
detailed_placement
puts "Spare flops hung on the nearest ungated leaf: [llength $::spare_flops], $buffered of them behind a buffer of their own"

# SCAN ORDER ALONG THE TREE
# Chains are stitched again now that each flop has its clock leaf, so that most hops join
# flops of one leaf and need no hold buffer.
source [file join [file dirname [info script]] scan_order.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The shift paths of the chains get hold repair only while the scan enable is free.
unset_case_analysis [get_ports scan_en]

# SRAM GATE TAPS
# Each SRAM gate moves to the tap of its clock's tree whose arrival at the slow corner, plus
# the gate's own delay, puts the SRAM pin nearest to the mean arrival at that clock's
# registers. A pin fed beside a leaf comes a gate delay later than its registers, and every
# picosecond of that is a hold buffer on the SRAM inputs. The clock's own net, which is the
# root of its tree, is never a tap.
source [file join [file dirname [info script]] clock_gates.tcl]
estimate_parasitics -placement

proc tree_taps {net depth} {
  set taps [list [list $net $depth]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match *_tap [$inst getName]]} {
      lappend taps {*}[tree_taps [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $taps
}

proc connect_clock {gate net} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
}

# Tree nets above the registers that launch into an SRAM's inputs, the most shared first.
# A tap among them shares its clock path with those registers, so the derates on that
# common path cancel in the hold checks at the SRAM pins.
proc launch_taps {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  set counts {}
  set launches 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      continue
    }
    incr launches
    set net [[[$driver getInst] findITerm CLK] getNet]
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      dict incr counts [$net getName]
      set up [net_driver $net]
      if {$up eq ""} {
        break
      }
      set input [expr {[string match ICG* [[[$up getInst] getMaster] getName]] ? "CLK" : "A"}]
      set net [[[$up getInst] findITerm $input] getNet]
    }
  }
  set shared {}
  dict for {name count} $counts {
    if {$count * 2 >= $launches} {
      lappend shared $name
    }
  }
  return $shared
}

# The gate's delay and its feed wire are measured on the current tap, and the choice is
# corrected by what each tried tap gives. Taps shared with the launching registers are tried
# first, and the others only where none of those comes within the tolerance.
proc feed_gate {gate root target} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set pin [sram_pin $gate]
  if {abs([clock_arrival $pin slow] - $target) <= $::tap_tolerance} {
    return
  }
  set buffer [$block findInst "[$gate getName]_tap"]
  if {$buffer ne "NULL" && [[$buffer findITerm Y] getNet] eq [[$gate findITerm CLK] getNet]} {
    remove_tap_buffer $gate $buffer [[$buffer findITerm A] getNet]
  }
  set shared [launch_taps $gate]
  lassign [$gate getLocation] gate_x gate_y
  set all_taps {}
  set shared_taps {}
  foreach tap [tree_taps $root 0] {
    lassign $tap net depth
    set driver [net_driver $net]
    if {$depth == 0 || $driver eq ""} {
      continue
    }
    lassign [lrange [$driver getAvgXY] 1 2] x y
    set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
    set entry [list $net $arrival [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($microns)}]]
    lappend all_taps $entry
    if {[$net getName] in $shared} {
      lappend shared_taps $entry
    }
  }

  set current [[$gate findITerm CLK] getNet]
  set offset [expr {[clock_arrival $pin slow] - [clock_arrival [get_pins "[$gate getName]/CLK"] slow]}]
  set least_offset $offset
  set tried [dict create [$current getName] [list $current [expr {[clock_arrival $pin slow] - $target}] 0]]
  foreach {taps kind} [list $shared_taps 1 $all_taps 0] {
    for {set round 0} {$round < 4} {incr round} {
      set best ""
      foreach tap $taps {
        lassign $tap net arrival distance
        if {[dict exists $tried [$net getName]]} {
          continue
        }
        set cost [expr {abs($arrival + $offset - $target) + 0.1 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $tap
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best net arrival distance
      connect_clock $gate $net
      set pin_arrival [clock_arrival $pin slow]
      dict set tried [$net getName] [list $net [expr {$pin_arrival - $target}] $kind]
      set offset [expr {$pin_arrival - $arrival}]
      set least_offset [expr {min($least_offset, $offset)}]
      if {abs($pin_arrival - $target) <= $::tap_tolerance} {
        break
      }
    }

    # A tree whose levels lie further apart than the tolerance gets a buffer of its own
    # at the latest tap that comes early enough. A far tap's long wire would make every tap
    # look late, so the gate's least delay seen judges which taps are early.
    if {[best_tap $tried $kind] eq ""} {
      set early {}
      foreach tap $taps {
        lassign $tap net arrival distance
        set shortfall [expr {$target - $arrival - $least_offset}]
        if {$shortfall > 10.0} {
          lappend early [list $net $shortfall]
        }
      }
      foreach tap [lrange [lsort -real -index 1 $early] 0 1] {
        lassign $tap net shortfall
        foreach master $::tap_buffers {
          set buffer [tap_buffer $gate $net $master]
          dict set tried "$master [$net getName]" \
            [list [list $net $master] [expr {[clock_arrival $pin slow] - $target}] $kind]
          remove_tap_buffer $gate $buffer $net
        }
      }
    }
    if {[best_tap $tried $kind] ne ""} {
      break
    }
  }

  set choice [best_tap $tried 1]
  if {$choice eq ""} {
    set choice [best_tap $tried 0]
  }
  if {$choice eq ""} {
    set best_error ""
    dict for {name entry} $tried {
      lassign $entry net error
      if {$best_error eq "" || abs($error) < abs($best_error)} {
        set choice $net
        set best_error $error
      }
    }
  }
  puts "[$gate getName]: [llength $shared] shared tree nets, tried [dict size $tried] taps"
  if {[llength $choice] == 2} {
    tap_buffer $gate {*}$choice
  } elseif {$choice ne [[$gate findITerm CLK] getNet]} {
    connect_clock $gate $choice
  }
}

# The tap of a kind with the smallest error within the tolerance, or none.
proc best_tap {tried kind} {
  set choice ""
  dict for {name entry} $tried {
    lassign $entry net error entry_kind
    if {$entry_kind == $kind && abs($error) <= $::tap_tolerance && ($choice eq "" || abs($error) < abs($best_error))} {
      set choice $net
      set best_error $error
    }
  }
  return $choice
}

# Each gate has at most one tap buffer, kept unconnected while other taps are tried,
# since an instance destroyed and made again under its name loses its timing.
proc tap_buffer {gate net master} {
  set block [ord::get_db_block]
  set name "[$gate getName]_tap"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
  } else {
    [$buffer findITerm A] disconnect
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [driver_location $net] x y
  $buffer setLocation $x $y
  [$buffer findITerm A] connect $net
  connect_clock $gate [[$buffer findITerm Y] getNet]
  return $buffer
}

proc remove_tap_buffer {gate buffer net} {
  connect_clock $gate $net
  [$buffer findITerm A] disconnect
  estimate_parasitics -placement
}

# A shallow, wide tree has no tap near a far SRAM that comes early enough. A gate that
# stays late takes the larger gate cell that brings its pin nearest the mean.
proc faster_gate {gate target} {
  if {[clock_arrival [sram_pin $gate] slow] - $target <= $::tap_tolerance} {
    return
  }
  nearest_cells $gate $target [list [[$gate getMaster] getName] {*}$::faster_gates] {""}
}

# Gates that share a tap load each other, so a second pass mends what the first moved.
set ::tap_tolerance 5.0
set ::faster_gates {ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set ::tap_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
for {set pass 0} {$pass < 8} {incr pass} {
  set register_means [register_means]
  set misses 0
  foreach entry $::macro_clock_gates {
    lassign $entry gate root
    set clock_name [[lindex [$root getBTerms] 0] getName]
    set target [dict get $register_means $clock_name]
    if {abs([clock_arrival [sram_pin $gate] slow] - $target) > $::tap_tolerance} {
      incr misses
      feed_gate $gate $root $target
      faster_gate $gate $target
    }
  }
  puts "SRAM gate taps, pass $pass: $misses gates outside $::tap_tolerance ps"
  if {$misses == 0} {
    break
  }
}

# A gate that the passes leave outside the tolerance keeps its tap, and takes the gate
# cell and, where it has a tap buffer of its own, the buffer cell that bring its pin
# nearest the mean: a smaller gate cell for an early pin, a larger buffer for a late one.
# A tap buffer drives a long wire to its gate, and the buffer sizes of the passes leave
# such a pin late by more than the tolerance.
for {set pass 0} {$pass < 3} {incr pass} {
  set misses 0
  foreach entry $::macro_clock_gates {
    lassign $entry gate root
    set clock_name [[lindex [$root getBTerms] 0] getName]
    set target [dict get [register_means] $clock_name]
    if {abs([clock_arrival [sram_pin $gate] slow] - $target) > $::tap_tolerance} {
      incr misses
      nearest_cells $gate $target $::env(SRAM_TRIM_GATES) $::env(SRAM_TRIM_BUFFERS)
    }
  }
  puts "SRAM gate cells, pass $pass: $misses gates outside $::tap_tolerance ps"
  if {$misses == 0} {
    break
  }
}

foreach entry $::macro_clock_gates {
  set gate [lindex $entry 0]
  set buffer [$block findInst "[$gate getName]_tap"]
  if {$buffer ne "NULL" && [[$buffer findITerm A] getNet] eq "NULL"} {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
estimate_parasitics -placement

# Repair resizes and removes cells that were put in by hand unless they are kept.
foreach entry $::macro_clock_gates {
  set gate [lindex $entry 0]
  set_dont_touch [get_cells [$gate getName]]
  set buffer [$block findInst "[$gate getName]_tap"]
  if {$buffer ne "NULL"} {
    set_dont_touch [get_cells [$buffer getName]]
  }
}

set register_means [register_means]
foreach entry $::macro_clock_gates {
  lassign $entry gate root
  set clock_name [[lindex [$root getBTerms] 0] getName]
  puts [format "%s (%s) fed from %s: SRAM pin %.1f ps against a register mean of %.1f ps on %s" \
    [$gate getName] [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName] [clock_arrival [sram_pin $gate] slow] \
    [dict get $register_means $clock_name] $clock_name]
}

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
# The platform bars the hold buffer cells with the other small cells. They give more delay
# for their area than a BUFx2, so the tree stage's hold repair may use them.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] timing_summary.tcl]
report_stage_timing 4_cts_timing.rpt
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes 4_cts_classes.rpt
source [file join [file dirname [info script]] clock_gates.tcl]
report_clock_gates 4_cts_gates.rpt
