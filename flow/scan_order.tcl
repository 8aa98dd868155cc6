set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

set domains [scan_domains $block]
set counts [scan_chain_counts $domains]
set cleared [scan_reset_flops $block]

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# CHAIN ENDS
# The head is the net that drives a chain's first scan input, behind the port's own
# buffers. The tail is the pin that follows the last flop on the way to scan_out, found
# back through buffers that drive nothing else.
set heads {}
set tails {}
set kept {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set next ""
        break
      }
      if {[is_buffer $inst]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    dict set kept $next 1
    set net [[$next findITerm Y] getNet]
  }
  lappend heads $net

  set tail [$block findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 948 "scan_out\[$index\] leads back to an undriven net [$net getName]."
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [net_loads $net] != 1} {
      break
    }
    dict set kept $inst 1
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
}

# UNSTITCH
# Scan inputs and tails leave their nets, and buffers left driving nothing go, which
# removes the repair buffers that served only the old hops.
set candidates {}
foreach tail $tails {
  set driver [net_driver [$tail getNet]]
  if {$driver ne ""} {
    dict set candidates $driver 1
  }
}
dict for {domain flops} $domains {
  foreach flop $flops {
    set driver [net_driver [[$flop findITerm SI] getNet]]
    if {$driver ne ""} {
      dict set candidates $driver 1
    }
  }
}
foreach tail $tails {
  $tail disconnect
}
dict for {domain flops} $domains {
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
}

set removed 0
set queue [lmap driver [dict keys $candidates] {$driver getInst}]
set done {}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $done $inst] || [dict exists $kept $inst] || ![is_buffer $inst] || [$inst isDoNotTouch]} {
    continue
  }
  dict set done $inst 1
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [net_loads $output] > 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
  if {$input ne "NULL" && [net_loads $input] == 0} {
    set driver [net_driver $input]
    if {$driver ne ""} {
      lappend queue [$driver getInst]
    }
  }
}
puts "Scan order: $removed buffers on the old hops removed"

# ORDER BY CLOCK LEAF
# A domain's leaves are taken west to east by their centre and cut into chains of equal
# count. Within a chain the leaves run south to north, and each leaf's flops follow one
# another by nearest neighbour, so a hop crosses leaves only between two leaves.
set chains {}
set groups {}
dict for {domain flops} $domains {
  set leaves {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict set groups $flop $leaf
    dict lappend leaves $leaf $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set centre_of {}
  foreach entry $centres {
    dict set centre_of [lindex $entry 0] [lrange $entry 1 2]
  }

  set sequence {}
  foreach entry [lsort -integer -index 1 $centres] {
    lappend sequence {*}[dict get $leaves [lindex $entry 0]]
  }

  set count [dict get $counts $domain]
  set total [llength $sequence]
  set rank [lsearch -exact $::env(SCAN_DOMAIN_ORDER) $domain]
  if {$rank < 0} {
    utl::error FLW 945 "Clock domain $domain is not in SCAN_DOMAIN_ORDER."
  }
  for {set c 0} {$c < $count} {incr c} {
    set piece [lrange $sequence [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set parts {}
    foreach flop $piece {
      dict lappend parts [dict get $groups $flop] $flop
    }
    set part_order [lsort -integer -index 1 [lmap leaf [dict keys $parts] {list $leaf [lindex [dict get $centre_of $leaf] 1]}]]

    set order {}
    set x [lindex [dict get $centre_of [lindex $part_order 0 0]] 0]
    set y 0
    foreach entry $part_order {
      set left [dict get $parts [lindex $entry 0]]
      while {[llength $left] > 0} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i] getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set flop [lindex $left $best]
        lappend order $flop
        lassign [$flop getLocation] x y
        set left [lreplace $left $best $best]
      }
    }
    lassign [dict get $centre_of [lindex $part_order 0 0]] first_x
    lappend chains [list $rank $first_x $domain $order]
  }
}
set chains [lsort -integer -index 1 $chains]
set chains [lsort -integer -index 0 $chains]
set ordered [scan_end_on_reset [lmap chain $chains {lindex $chain 3}] [lmap chain $chains {lindex $chain 2}] $cleared $groups]

# SPARE FLOPS OFF THE PORTS
# A spare flop at the head of a chain would take scan_in as a port register, late on its
# own buffer, so the first register of the chain goes ahead of it.
set ordered [lmap order $ordered {
  set first 0
  while {$first < [llength $order] && [string match spare_* [[lindex $order $first] getName]]} {
    incr first
  }
  if {$first > 0 && $first < [llength $order]} {
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  }
  set order
}]

# STITCH
set index 0
set crossings 0
foreach chain $chains flops $ordered head $heads tail $tails {
  set domain [lindex $chain 2]
  scan_connect $block $index $head $flops $tail
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [dict get $groups $flop] ne [dict get $groups $previous]} {
      incr crossings
    }
    set previous $flop
  }
  puts "Scan chain $index: $domain, [llength $flops] flops"
  puts "Scan chain $index ends on [[lindex $flops end] getName]"
  incr index
}
puts "Scan order: [expr {[dict size $groups] - $index}] hops, $crossings between clock leaves"
