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

# An empty list leaves the database as routed.
if {[llength $fixes] > 0} {
  # LOCKS
  # Every cell of the routed layout is locked, so that only the added cells find places.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }

  global_route -start_incremental

  # DELAY CELLS
  # Each goes between the net and the register's pin alone, beside the register, and the
  # fillers under that spot make room for it.
  set touched {}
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
  foreach buffer $added {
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
