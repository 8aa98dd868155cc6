# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAPS IN THE M7 GAPS
# The M5 straps carry the via stacks up to M8, so each strap sits in the middle of a
# gap between reserved M7 stripes. A VDD and VSS pair spans eight reservation periods,
# half of that apart.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [lindex [$grid getGridX] 0]
set m7_pitch [expr {[lindex [$grid getGridX] 1] - $m7_origin}]
set reserved $::env(M7_RESERVED_TRACKS)
set period [expr {$::env(M7_RESERVE_PERIOD) * $m7_pitch / $dbu}]
set gap_centre [expr {($m7_origin + ($reserved + $::env(M7_RESERVE_PERIOD) - 1) / 2.0 * $m7_pitch) / $dbu}]

set m5_width 0.12
set m5_pitch [expr {8 * $period}]
set m5_spacing [expr {4 * $period - $m5_width}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set m5_offset [expr {fmod($gap_centre - $core_x0 + 8 * $m5_pitch, $m5_pitch)}]

# CORE GRID
set m8_width 1.6
set m8_spacing 3.8
set m8_offset 2.0
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch 10.8 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Dense M5 straps across the M4 supply rails of the banks, joined to the core M6 straps
# that pass over them.
define_pdn_grid -name banks -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.648 -pitch 1.536 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
# The banks draw most of the current at the east edge, so their straps also reach the mesh straight up.
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# TABLE GRIDS
# The core straps and their stacks stop at the table's halo, so the table's own straps
# stack up to M8 too and sit in the M7 gaps like the core straps. A macro grid counts
# its offset from the instance edge, so each table gets a grid of its own.
#
# A core strap that ends a few nanometres under an M8 strap gets a one-cut stack from
# the table grid, and its M5 via sticks out of the strap end (M5 RECTONLY). Where an M8
# strap crosses the outer edge of the halo, the halo on that side is deepened past it.
set m8_half [expr {$m8_width / 2.0}]
set m8_step [expr {$m8_width + $m8_spacing}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set grid_name table_[$inst getId]
  # -instances takes a regular expression
  set pattern "^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]\$"
  set box [$inst getBBox]
  set table_offset [expr {fmod($gap_centre - [$box xMin] / $dbu + 64 * $period, $period)}]

  set halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
  foreach {index edge sign} [list 1 [expr {[$box yMin] / $dbu}] -1 3 [expr {[$box yMax] / $dbu}] 1] {
    set limit [expr {$edge + $sign * $::env(MACRO_HALO)}]
    set centre [expr {$core_y0 + $m8_offset + round(($limit - $core_y0 - $m8_offset) / $m8_step) * $m8_step}]
    if {abs($centre - $limit) < $m8_half} {
      lset halo $index [expr {$sign * ($centre + $sign * $m8_half - $edge) + 0.024}] ;# clear of the strap edge
    }
  }

  define_pdn_grid -name $grid_name -macro -instances [list $pattern] -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid_name -layer M5 -width 0.12 -spacing 0.648 -pitch 1.536 -offset $table_offset
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  add_pdn_connect -grid $grid_name -layers {M5 M6}
  add_pdn_connect -grid $grid_name -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
}
