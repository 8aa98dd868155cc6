set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] scan_procs.tcl]

set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set flop_master [string map {% 1} $::env(SCAN_FLOP_MASTER)]

# GROUP CONTENT
proc group_row {cells flop_master} {
  set row {}
  foreach cell $cells {
    if {$cell eq "flop"} {
      lappend row flop $flop_master
    } else {
      lappend row {*}[split $cell =]
    }
  }
  return $row
}
set lower_row [group_row $::env(SPARE_ROW_1) $flop_master]
set upper_row [group_row $::env(SPARE_ROW_2) $flop_master]

foreach {role name} [concat $lower_row $upper_row] {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 960 "Spare cell $name is not in the libraries."
  }
}

# ROWS
# Rows are cut around the macros, so a target inside a macro or its halo goes to the
# nearest row that has room for the group.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lsort -integer -index 2 $rows]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set group_width 0
foreach cells [list $lower_row $upper_row] {
  set width 0
  foreach {role name} $cells {
    incr width [[$db findMaster $name] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# A group takes a row and the row above it, which must span the same sites.
set above {}
foreach entry $rows {
  lassign $entry row x0 y0 x1 y1
  set found ""
  foreach other $rows {
    lassign $other upper ox0 oy0 ox1 oy1
    if {$oy0 == $y1 && $ox0 <= $x0 && $ox1 >= $x1} {
      set found $upper
      break
    }
  }
  lappend above $found
}

proc nearest_row {rows above x y width} {
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row x0 y0 x1 y1
    if {$x1 - $x0 < $width || [lindex $above $index] eq ""} {
      continue
    }
    set cx [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
    set distance [expr {abs($cx - $x) + abs($y0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $index $cx]
      set best_distance $distance
    }
  }
  return $best
}

# REGISTERS BY DOMAIN
set domains [scan_domains $block]
set registers {}
dict for {domain flops} $domains {
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend registers [list $flop $domain $x $y]
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set control {}
foreach entry $registers {
  set name [[lindex $entry 0] getName]
  if {[matches $name $::env(SPARE_CONTROL_REGISTERS)] && ![matches $name $::env(SPARE_CONTROL_EXCLUDE)]} {
    lappend control $entry
  }
}
if {[llength $control] == 0} {
  utl::error FLW 961 "No control register matches SPARE_CONTROL_REGISTERS."
}

# TARGETS
# A staggered grid, each column shifted by one pitch against its neighbours, puts every
# point of the core within one pitch (Manhattan) of a group.
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set levels [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($levels)}]
set targets {}
for {set i 0} {$i <= $columns} {incr i} {
  for {set j [expr {$i % 2}]} {$j <= $levels} {incr j 2} {
    lappend targets [list grid [expr {round([$core xMin] + $i * $step_x)}] [expr {round([$core yMin] + $j * $step_y)}]]
  }
}

set placed {}
foreach target $targets {
  lassign $target kind x y
  lassign [nearest_row $rows $above $x $y $group_width] index cx
  lappend placed [list $kind $index $cx [lindex $rows $index 2]]
}

# EXTRA GROUPS
# A control register still beyond the reach gets a group of its own where it sits, and
# the registers it then covers are dropped from the search.
proc nearest_group {placed x y} {
  set best ""
  foreach group $placed {
    set distance [expr {abs([lindex $group 2] - $x) + abs([lindex $group 3] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

foreach entry [lsort -integer -index 3 [lsort -integer -index 2 $control]] {
  lassign $entry flop domain x y
  if {[nearest_group $placed $x $y] <= $reach} {
    continue
  }
  lassign [nearest_row $rows $above $x $y $group_width] index cx
  lappend placed [list control $index $cx [lindex $rows $index 2]]
}

# GROUPS
proc place_row {block db names x y origin site_width orient} {
  set insts {}
  set width 0
  foreach {role name} $names {
    incr width [[$db findMaster $name] getWidth]
  }
  set left [expr {$origin + ($x - $width / 2 - $origin) / $site_width * $site_width}]
  foreach {role name} $names {
    set inst [odb::dbInst_create $block [$db findMaster $name] "[set ::spare_prefix]_$role"]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$db findMaster $name] getWidth]
    dict set insts $role $inst
  }
  return $insts
}

set number 0
set counts {grid 0 control 0}
foreach group $placed {
  lassign $group kind index cx y
  set ::spare_prefix "spare_$number"
  set lower [lindex $rows $index 0]
  set upper [lindex $above $index]
  set origin [lindex $rows $index 1]
  set cells [dict merge \
    [place_row $block $db $lower_row $cx $y $origin $site_width [$lower getOrient]] \
    [place_row $block $db $upper_row $cx [expr {$y + $row_height}] $origin $site_width [$upper getOrient]]]

  # Ties
  set low [odb::dbNet_create $block "spare_${number}_low"]
  [[dict get $cells tielo] findITerm L] connect $low
  dict for {role inst} $cells {
    if {$role in {tielo tiehi flop}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  set flop [dict get $cells flop]
  [$flop findITerm D] connect $low

  # Flop clock and chain
  # The flop takes the domain of the nearest register, its clock from that domain's port
  # net so that it is an ungated sink of the tree, and its place in that register's chain, just ahead of it.
  set nearest ""
  foreach entry $registers {
    lassign $entry register domain rx ry
    set distance [expr {abs($rx - $cx) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $entry
      set nearest_distance $distance
    }
  }
  lassign $nearest register domain
  [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
  [$flop findITerm SE] connect [[$register findITerm SE] getNet]

  set previous [[$register findITerm SI] getNet]
  set chain [odb::dbNet_create $block "spare_${number}_scan"]
  [$register findITerm SI] connect $chain
  [$flop findITerm QN] connect $chain
  [$flop findITerm SI] connect $previous

  dict for {role inst} $cells {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  lappend registers [list $flop $domain $cx $y]
  dict incr counts $kind
  incr number
}
global_connect

# CHAIN LENGTHS
# Each chain is walked back from its scan output through the port buffers, so that the scan
# simulation of the placed netlist finds the lengths with the spare flops in them.
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set domain ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
      set domain [scan_clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 963 "Scan chain $index leads back to [$inst getName], which is no flop or buffer."
    }
  }
  puts "Scan chain $index: $domain, $flops flops"
}

puts "Spare groups: $number ([dict get $counts grid] on the grid, [dict get $counts control] beside control registers)"
puts "Spare control registers: [llength $control]"
