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

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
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
