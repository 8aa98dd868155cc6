# HELD NETS
# The router moves neighbouring wires and clock trunks when it routes a net, and FIXED wires
# stall it. Every other net's wiring is therefore copied shape by shape into special wiring,
# which the router leaves alone, in this session only. The routed changed nets are then written
# into the rewired database from their DEF statements.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $names [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring, $boxes shapes"

# CHANGED NETS
# On M1 to M5 alone, so the M6 and M7 masks and every via from the M5-to-M6 cut up stay as
# released. The kit has no antenna rules, so no antenna repair follows.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_idle_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $::env(REPORTS_DIR)/5_2_idle_drc.rpt -verbose 1

write_def $::env(RESULTS_DIR)/5_2_routed.def
