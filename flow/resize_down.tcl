# RESIZE DOWN
# Repair sizes cells up for the worst paths of its stage, and later stages leave many of
# them with slack to spare. Once hold is repaired, each cell that repair made larger goes
# back to its synthesized size where the setup slack through it stays above the margin.
set block [ord::get_db_block]
set margin $::env(RESIZE_SETUP_MARGIN)

set synthesized {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
foreach {line master name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\($} [read $netlist]] {
  dict set synthesized $name $master
}
close $netlist

proc setup_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# The layout bars some of synthesis' smallest cells, and those stay at the size that replaced them.
proc is_dont_use {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Largest savings first.
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $synthesized $name] || [$inst isDoNotTouch]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set original [dict get $synthesized $name]
  if {$master eq $original} {
    continue
  }
  set target [[ord::get_db] findMaster $original]
  if {$target eq "NULL" || [$target getWidth] >= [[$inst getMaster] getWidth] || [is_dont_use $original]} {
    continue
  }
  lappend candidates [list $inst $target [expr {[[$inst getMaster] getWidth] - [$target getWidth]}]]
}

set resized 0
set kept 0
set other 0
foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
  lassign $candidate inst target
  set slack [setup_slack $inst]
  if {$slack eq "" || $slack < $margin} {
    incr kept
    continue
  }
  set current [$inst getMaster]
  if {![$inst swapMaster $target]} {
    incr other
    continue
  }
  if {[setup_slack $inst] < $margin} {
    $inst swapMaster $current
    incr kept
  } else {
    incr resized
  }
}
puts "Cells larger than synthesized: [llength $candidates], of which $other of another kind (scan flops), $resized resized down and $kept kept for setup"

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_resize_down.rpt
estimate_parasitics -global_routing
