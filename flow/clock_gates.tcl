# Clock pins below a net of the tree, through buffers and clock gates, each with the gate
# above it or an empty name.
proc clock_sinks {net gate} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne "" && [get_property $cell is_clock_gate]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] $inst]
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet] $gate]
        }
      }
    } else {
      lappend sinks [list $iterm $gate]
    }
  }
  return $sinks
}

# Late rising arrival at a pin, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 956 "No rising clock arrival could be read at [get_full_name $pin]: $text"
  }
  return $late
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM gates against the register leaves, register gates against their flops, and gated
# against free registers, from late arrivals at both corners.
proc report_clock_gates {file_name} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set corners {slow fast}

  set registers {}
  set gated {}
  set free {}
  set register_gates {}
  set macro_pins {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      foreach sink [clock_sinks $net ""] {
        lassign $sink iterm gate
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[[$inst getMaster] isBlock]} {
          lappend macro_pins [list $clock_name $iterm $gate]
          continue
        }
        foreach corner $corners {
          set arrival [clock_arrival $pin $corner]
          dict lappend registers $clock_name,$corner $arrival
          if {$gate eq ""} {
            dict lappend free $clock_name,$corner $arrival
          } else {
            dict lappend gated $clock_name,$corner $arrival
            dict lappend register_gates $gate,$corner $arrival
          }
        }
        if {$gate ne ""} {
          dict lappend register_gates $gate,sinks $inst
        }
      }
    }
  }

  set path $::env(REPORTS_DIR)/$file_name
  set report [open $path w]
  puts $report "SRAM clock gates, late arrival (ps) at the gate's clock pin, at the SRAM pin and the mean at the registers of its clock"
  puts $report [format "%-48s %-5s %7s %7s %7s %7s %7s %7s %9s" gate clock slow_in slow_pin slow_reg fast_in fast_pin fast_reg pin_um]
  foreach entry $macro_pins {
    lassign $entry clock_name iterm gate
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$gate eq ""} {
      utl::error FLW 957 "[get_full_name $pin] has no clock gate."
    }
    set row [list [$gate getName] $clock_name]
    foreach corner $corners {
      lappend row [clock_arrival [get_pins "[$gate getName]/CLK"] $corner] [clock_arrival $pin $corner] \
        [mean [dict get $registers $clock_name,$corner]]
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lassign [$gate getLocation] gate_x gate_y
    lappend row [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $microns}]
    puts $report [format "%-48s %-5s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %9.1f" {*}$row]
  }

  puts $report "\nRegister gates, late arrival (ps) at their flops, and the gate's distance from their centroid"
  puts $report [format "%-56s %6s %9s %9s %9s" gate flops slow fast centroid_um]
  dict for {key insts} $register_gates {
    if {![string match *,sinks $key]} {
      continue
    }
    set gate [string range $key 0 end-6]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $sum_x / $count) + abs($gate_y - $sum_y / $count)) / $microns}]
    puts $report [format "%-56s %6d %9.1f %9.1f %9.1f" [$gate getName] $count \
      [mean [dict get $register_gates $gate,slow]] [mean [dict get $register_gates $gate,fast]] $distance]
  }

  puts $report "\nGated and free registers, late arrival (ps)"
  puts $report [format "%-7s %-5s %-6s %6s %8s %8s %8s" clock corner kind count min mean max]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner $corners {
      foreach {kind arrivals} [list free $free gated $gated] {
        if {![dict exists $arrivals $clock_name,$corner]} {
          continue
        }
        set values [dict get $arrivals $clock_name,$corner]
        puts $report [format "%-7s %-5s %-6s %6d %8.1f %8.1f %8.1f" $clock_name $corner $kind [llength $values] \
          [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
      }
    }
  }
  close $report
  puts [exec cat $path]
}
