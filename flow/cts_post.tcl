set block [ord::get_db_block]

# REGISTER TREE LEAVES
# A leaf is a net of the tree that drives register clock pins, reached from the clock port
# through buffers and an even number of inverters. Clock gates end the search, so an SRAM
# joins the ungated tree that its pin was on.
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

# SRAM CLOCK PINS
# Each pin gets a buffer of its own beside it, driven from the net that feeds the nearest
# leaf buffer. The pin then sees the leaf's latency without loading a register leaf
# with its 25 fF.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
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
    utl::error FLW 951 "No register tree leaf found on [$root getName] for [$inst getName]/$pin."
  }

  set feed ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set feed [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  if {$feed eq ""} {
    $iterm connect $best
    puts "[$inst getName]/$pin on [$best getName]"
    continue
  }

  # The net needs a name of its own, because a netlist reader rejects a cell and a net of one name.
  set name "clkbuf_macro_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]/$pin on $name, fed from [$feed getName]"
  incr index
}
global_connect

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
