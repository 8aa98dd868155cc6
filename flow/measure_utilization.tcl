read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  utl::error FLW 960 "The database has no core area."
}

# CELLS BY KIND
# Taps, fillers, decaps and antenna diodes carry no logic, so they are counted apart.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set areas [dict create logic 0.0 physical 0.0 macro 0.0]
set counts [dict create logic 0 physical 0 macro 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in $physical_types} {
    set kind physical
  } else {
    set kind logic
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $kind
}

# An unplaced cell has no place in the core, so the ratio would mean nothing.
if {$unplaced > 0} {
  utl::error FLW 961 "$unplaced instances are not placed, so no utilization can be given."
}
if {[dict get $counts logic] == 0} {
  utl::error FLW 962 "The database holds no standard cells."
}

# RESULTS
set out [open $::env(MEASURE_OUT) w]
puts $out "database [file normalize $::env(MEASURE_DB)]"
puts $out [format "core %.3f %.3f %.4f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind {logic physical macro} {
  puts $out [format "cells %s %d %.4f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $out
puts [exec cat $::env(MEASURE_OUT)]
