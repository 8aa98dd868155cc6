read_db $::env(VIEWS_ODB)

# Every layer that the block uses is closed over the whole die. The M7 reservation is
# opened again afterwards from the stripes listed here.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set listing [open $::env(VIEWS_STRIPES) w]
puts $listing "site [[[lindex [$block getRows] 0] getSite] getName]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  puts $listing [format "stripe M7 %.4f %.4f %.4f %.4f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $listing
