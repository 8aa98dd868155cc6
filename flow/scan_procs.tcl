# CLOCK DOMAINS
# Each scan flop's clock net is followed back through clock gates and buffers to its
# clock port.
proc scan_clock_port {net} {
  set start $net
  while {![dict exists $::scan_clock_ports $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      dict set ::scan_clock_ports $start [[lindex $bterms 0] getName]
      return [dict get $::scan_clock_ports $start]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 941 "Clock net [$start getName] has no driver."
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 942 "Clock net [$start getName] leads to [$inst getName], which is no gate or buffer."
    }
    set net [$input getNet]
  }
  dict set ::scan_clock_ports $start [dict get $::scan_clock_ports $net]
  return [dict get $::scan_clock_ports $start]
}

proc scan_domains {block} {
  set ::scan_clock_ports {}
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [scan_clock_port [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $domains
}

# CHAINS PER DOMAIN
# Every domain gets the fewest chains that keep it within the limit, and the chains
# left over go one by one to the domain with the longest chains.
proc scan_chain_counts {domains} {
  set limit $::env(SCAN_CHAIN_LIMIT)
  set counts {}
  set used 0
  dict for {domain flops} $domains {
    dict set counts $domain [expr {int(ceil([llength $flops] / double($limit)))}]
    incr used [dict get $counts $domain]
  }
  if {$used > $::env(SCAN_CHAINS)} {
    utl::error FLW 943 "$used chains of at most $limit flops are needed, only $::env(SCAN_CHAINS) ports exist."
  }
  for {} {$used < $::env(SCAN_CHAINS)} {incr used} {
    set longest ""
    dict for {domain flops} $domains {
      set length [expr {[llength $flops] / double([dict get $counts $domain])}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr counts $longest
  }
  return $counts
}

# RESET FLOPS
# A flop is cleared by reset when its D input is constant while every synchronized reset
# is held asserted at the synchronizer's last stage. Synchronizer first stages are left
# out, because a chain must not end on one.
proc scan_reset_flops {block} {
  set held {}
  foreach pattern $::env(SCAN_RESET_PINS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      utl::error FLW 946 "Reset pin $pattern matches nothing."
    }
    foreach pin $pins {
      set_case_analysis $::env(SCAN_RESET_LEVEL) $pin
      lappend held $pin
    }
  }

  set cleared {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_END_EXCLUDE) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded && [sta::pin_sim_logic_value [sta::find_pin "$name/D"]] in {0 1}} {
      dict set cleared $name 1
    }
  }

  foreach pin $held {
    unset_case_analysis $pin
  }
  puts "Scan chain ends: [dict size $cleared] flops cleared by reset"
  return $cleared
}

# RESET FLOP LAST
# The cleared flop nearest the end of the chain moves to the end, together with the flops
# that share its group (a clock leaf), so the chain gains at most one hop between groups.
# A chain without a cleared flop takes the nearest one from a chain of its domain that
# has two or more.
proc scan_end_on_reset {chains domains cleared groups} {
  set ends {}
  foreach order $chains {
    set end ""
    foreach flop $order {
      if {[dict exists $cleared [$flop getName]]} {
        set end $flop
      }
    }
    lappend ends $end
  }

  for {set c 0} {$c < [llength $chains]} {incr c} {
    if {[lindex $ends $c] ne ""} {
      continue
    }
    lassign [[lindex $chains $c end] getLocation] x y
    set best ""
    for {set d 0} {$d < [llength $chains]} {incr d} {
      if {[lindex $domains $d] ne [lindex $domains $c]} {
        continue
      }
      set candidates {}
      foreach flop [lindex $chains $d] {
        if {[dict exists $cleared [$flop getName]]} {
          lappend candidates $flop
        }
      }
      if {[llength $candidates] < 2} {
        continue
      }
      foreach flop $candidates {
        if {$flop eq [lindex $ends $d]} {
          continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $d $flop]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 947 "No flop cleared by reset is left for scan chain $c."
    }
    lassign $best d flop
    lset chains $d [lsearch -all -inline -not -exact [lindex $chains $d] $flop]
    lset chains $c [concat [lindex $chains $c] [list $flop]]
    lset ends $c $flop
  }

  set ordered {}
  foreach order $chains flop $ends {
    set end [lsearch -exact $order $flop]
    set group [dict get $groups $flop]
    set first $end
    while {$first > 0 && [dict get $groups [lindex $order [expr {$first - 1}]]] eq $group} {
      incr first -1
    }
    set last $end
    while {$last < [llength $order] - 1 && [dict get $groups [lindex $order [expr {$last + 1}]]] eq $group} {
      incr last
    }
    set segment [lsearch -all -inline -not -exact [lrange $order $first $last] $flop]
    lappend segment $flop
    lappend ordered [concat [lrange $order 0 [expr {$first - 1}]] [lrange $order [expr {$last + 1}] end] $segment]
  }
  return $ordered
}

# CONNECT ONE CHAIN
proc scan_connect {block index head flops tail} {
  set net $head
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  $tail connect $net
}
