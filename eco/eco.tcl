source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# FIX LIST
# One line a fix: the first register of an input, its pin, the delay cell and the port.
set fixes {}
set list_file [open $::env(ECO_FIXES)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    utl::error FLW 960 "Unreadable fix line: $line"
  }
  lappend fixes $line
}
close $list_file
puts "ECO: [llength $fixes] fixes in $::env(ECO_FIXES)"

# SRAM CLOCK PINS
# Routing moves the SRAM clock pins by a few ps against the tree stage's estimate, and by
# up to 9 ps where a gate has a tap buffer of its own. On extracted wires, a gate whose pin
# lies more than ECO_PIN_TOLERANCE ps from its clock's register mean at SS takes the gate
# cell, and the cell of its own tap buffer, that bring the pin nearest ECO_PIN_AIM ps from
# that mean on the side where it was. An early pin moved onto the mean would give up its
# whole lead in the hold checks of its SRAM inputs, 5.55 ps left at bank 3 in a trial.
source [file join [file dirname [info script]] .. flow clock_gates.tcl]
source [file join [file dirname [info script]] .. flow scan_procs.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_before.spef

set ::scan_clock_ports {}
set means [register_means]

# Only cells no wider than the ones in place are tried, since every neighbour stays locked
# and a wider cell can be legalized far away: in a trial the detailed placer moved bank 3's
# write gate 153 um.
proc cells_within {masters width} {
  lmap master $masters {
    if {[[[ord::get_db] findMaster $master] getWidth] > $width} {
      continue
    }
    set master
  }
}

set trimmed {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pin [sram_pin $gate]
  if {$pin eq ""} {
    continue
  }
  set mean [dict get $means [scan_clock_port [[$gate findITerm CLK] getNet]]]
  set offset [expr {[clock_arrival $pin slow] - $mean}]
  if {abs($offset) <= $::env(ECO_PIN_TOLERANCE)} {
    continue
  }
  set target [expr {$mean + ($offset > 0 ? 1 : -1) * $::env(ECO_PIN_AIM)}]

  set buffer [$block findInst "[$gate getName]_tap"]
  set buffer_masters {""}
  if {$buffer ne "NULL"} {
    set buffer_masters [cells_within [list [[$buffer getMaster] getName] {*}$::env(SRAM_TRIM_BUFFERS)] \
      [[$buffer getMaster] getWidth]]
  }
  set gate_masters [cells_within [list [[$gate getMaster] getName] {*}$::env(SRAM_TRIM_GATES)] \
    [[$gate getMaster] getWidth]]

  # The tree stage keeps these cells from repair, which also bars a change of master.
  foreach inst [list $gate $buffer] {
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  lassign [nearest_cells $gate $target $gate_masters $buffer_masters 0] buffer_master gate_master
  if {$buffer_master ne ""} {
    lappend trimmed $buffer
  }
  lappend trimmed $gate
  foreach inst [list $gate $buffer] {
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "ECO: %s %+.1f ps from the %s mean, now %s%s at %+.1f ps" [$gate getName] $offset \
    [scan_clock_port [[$gate findITerm CLK] getNet]] $gate_master \
    [expr {$buffer_master eq "" ? "" : " behind $buffer_master"}] \
    [expr {[clock_arrival $pin slow] - $mean}]]
}

# An empty list and no trimmed gate leave the database as routed.
if {[llength $fixes] > 0 || [llength $trimmed] > 0} {
  # LOCKS
  # Every cell of the routed layout is locked, so that only the added and trimmed cells
  # find places.
  set held {}
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  foreach inst $trimmed {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }

  global_route -start_incremental

  # DELAY CELLS
  # Each goes between the net and the register's pin alone, beside the register, and the
  # fillers under that spot make room for it.
  set added {}
  foreach fix $fixes {
    lassign $fix register_name pin cell port
    set register [$block findInst $register_name]
    if {$register eq "NULL" || [$register findITerm $pin] eq "NULL"} {
      utl::error FLW 962 "No pin $pin on $register_name for $port."
    }
    set pin_name "[string map {[ \\[ ] \\]} $register_name]/$pin"
    set box [$register getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]

    lappend touched [[$register findITerm $pin] getNet]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin_name -location [list $x $y] \
                  -buffer_name hold_eco -net_name hold_eco]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend added $buffer
    lappend touched [[$buffer findITerm Y] getNet]
    puts "ECO: [$buffer getName] ($cell) drives $pin_name for $port"
  }

  # ROOM
  foreach buffer [concat $added $trimmed] {
    set box [$buffer getBBox]
    set reach [expr {3 * $unit}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set filler [$inst getBBox]
      if {[$filler xMax] > [$box xMin] - $reach && [$filler xMin] < [$box xMax] + $reach &&
          [$filler yMax] > [$box yMin] && [$filler yMin] < [$box yMax]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  detailed_placement
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # WIRES
  # The nets whose pins changed lose their wires and are routed again.
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations > 0} {
    utl::error FLW 963 "$violations router violations are left, see 5_eco_drc.rpt."
  }

  # FILLERS
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
