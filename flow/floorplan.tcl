# DONT USE
# Withdrawn cells are barred here, because the stock floorplan step resizes cells for
# setup without setting the dont-use list first.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# NETLIST AREA
# Flops are counted at the size of their scan twin, because the swap follows the
# floorplan and the outline was sized with scan in place.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x([0-9])_ASAP7_75t_} [$master getName] -> drive]} {
    set master [$db findMaster [string map [list % $drive] $::env(SCAN_FLOP_MASTER)]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FIXED OUTLINE
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
