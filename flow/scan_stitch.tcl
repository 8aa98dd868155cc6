set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_procs.tcl]

set domains [scan_domains $block]
set counts [scan_chain_counts $domains]
set cleared [scan_reset_flops $block]

# ORDER BY LOCATION
# A domain is cut into vertical strips of equal count, one per chain. Each chain runs
# north through the west half of its strip and back south through the east half, so
# both ends lie near the scan pins on the south edge.
set chains {}
dict for {domain flops} $domains {
  set located [lmap inst $flops {list $inst {*}[$inst getLocation]}]
  set located [lsort -integer -index 1 $located]
  set count [dict get $counts $domain]
  set total [llength $located]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $located [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $west $east]
    set rank [lsearch -exact $::env(SCAN_DOMAIN_ORDER) $domain]
    if {$rank < 0} {
      utl::error FLW 945 "Clock domain $domain is not in SCAN_DOMAIN_ORDER."
    }
    lappend chains [list $rank [lindex $order 0 1] $domain [lmap entry $order {lindex $entry 0}]]
  }
}
set chains [lsort -integer -index 1 $chains]
set chains [lsort -integer -index 0 $chains]

# RESET FLOP LAST
# Each flop is its own group here, so only the cleared flop moves.
set groups {}
dict for {domain flops} $domains {
  foreach flop $flops {
    dict set groups $flop $flop
  }
}
set ordered [scan_end_on_reset [lmap chain $chains {lindex $chain 3}] [lmap chain $chains {lindex $chain 2}] $cleared $groups]

# STITCH
# Chains are numbered by domain in SCAN_DOMAIN_ORDER, as the constraints expect, and
# from west to east within a domain. The tie cells that held the scan outputs low in
# the netlist go once the outputs are driven.
set index 0
foreach chain $chains flops $ordered {
  set domain [lindex $chain 2]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 944 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }
  set head [$scan_in getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $head
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  scan_connect $block $index $head $flops $scan_out

  puts "Scan chain $index: $domain, [llength $flops] flops"
  puts "Scan chain $index ends on [[lindex $flops end] getName]"
  incr index
}

# SCAN ENABLE TREE
# Loads are grouped by location, SCAN_ENABLE_FANOUT to a buffer, level by level until
# the port can drive what is left. The buffers are dont_touch until the timing-driven
# placement, which strips every other buffer first.
set root [[$block findBTerm scan_en] getNet]
set nodes {}
foreach iterm [$root getITerms] {
  lappend nodes [list $iterm {*}[[$iterm getInst] getLocation]]
  $iterm disconnect
}
dict for {domain flops} $domains {
  foreach flop $flops {
    lappend nodes [list [$flop findITerm SE] {*}[$flop getLocation]]
  }
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set buffers {}
set level 0
while {[llength $nodes] > $fanout} {
  set columns [expr {int(ceil(sqrt([llength $nodes] / double($fanout))))}]
  set per_column [expr {int(ceil([llength $nodes] / double($columns)))}]
  set nodes [lsort -integer -index 1 $nodes]
  set parents {}
  for {set c 0} {$c < [llength $nodes]} {incr c $per_column} {
    set column [lsort -integer -index 2 [lrange $nodes $c [expr {$c + $per_column - 1}]]]
    for {set g 0} {$g < [llength $column]} {incr g $fanout} {
      set group [lrange $column $g [expr {$g + $fanout - 1}]]
      # Buffer and net take different names, because netlist readers reject a cell and a net of one name.
      set name "scan_en_tree_${level}_[llength $buffers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_en_net_${level}_[llength $buffers]"]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach node $group {
        [lindex $node 0] connect $net
        incr x [lindex $node 1]
        incr y [lindex $node 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend parents [list [$buffer findITerm A] $x $y]
      lappend buffers $buffer
    }
  }
  set nodes $parents
  incr level
}
foreach node $nodes {
  [lindex $node 0] connect $root
}
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
global_connect

puts "Scan enable: [llength $buffers] buffers of $::env(SCAN_ENABLE_BUFFER) in $level levels"
