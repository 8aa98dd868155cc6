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

# Early and late rising arrival at a pin, in ps.
proc clock_arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 956 "No rising clock arrival could be read at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# Late rising arrival at a pin, in ps.
proc clock_arrival {pin corner} {
  return [lindex [clock_arrivals $pin $corner] 1]
}

# Registers that capture from a port or launch to one, by instance name, each with its
# clock pin. Clock ports are left out, and so are clock gates and macros, which are no
# sinks of the register tree. The scan controls are left out as well, because the flow
# frees scan_en after the tree, and from there it reaches every flop.
proc port_registers {} {
  set skipped {scan_en 1 scan_mode 1}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set skipped [get_full_name $source] 1
    }
  }

  set register_clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    dict set register_clock_pins [get_full_name $cell] $pin
  }

  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[dict exists $skipped [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $register_clock_pins $inst_name]} {
        dict set found $inst_name [dict get $register_clock_pins $inst_name]
      }
    }
  }
  return $found
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM GATE CELLS
proc register_means {} {
  set block [ord::get_db_block]
  set means {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      foreach sink [clock_sinks $net ""] {
        lassign $sink iterm gate
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          lappend arrivals [clock_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slow]
        }
      }
    }
    dict set means [get_name $clock] [mean $arrivals]
  }
  return $means
}

proc sram_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Each pair of a gate cell and, where the gate has a tap buffer of its own, a buffer cell is
# tried in list order, and the first that brings the pin nearest the target is kept and
# returned. The tree stage estimates the wires again after each change; a stage on extracted
# wires passes estimate 0.
proc nearest_cells {gate target gate_masters buffer_masters {estimate 1}} {
  set block [ord::get_db_block]
  set pin [sram_pin $gate]
  set buffer [$block findInst "[$gate getName]_tap"]
  if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne [[$gate findITerm CLK] getNet]} {
    set buffer_masters {""}
  }
  set best ""
  foreach buffer_master $buffer_masters {
    if {$buffer_master ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
    }
    foreach gate_master $gate_masters {
      $gate swapMaster [[ord::get_db] findMaster $gate_master]
      if {$estimate} {
        estimate_parasitics -placement
      }
      set error [expr {abs([clock_arrival $pin slow] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $buffer_master $gate_master]
        set best_error $error
      }
    }
  }
  lassign $best buffer_master gate_master
  if {$buffer_master ne ""} {
    $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
  }
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $best
}

# SRAM gates against the register leaves, register gates against their flops, and gated
# against free registers, from late arrivals at both corners. An SRAM clock pin without a
# gate is an error unless allow_ungated is set, which an older layout needs.
proc report_clock_gates {file_name {allow_ungated 0}} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set corners {slow fast}

  set port_registers [port_registers]
  set registers {}
  set ports {}
  set ports_midway {}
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
          lassign [clock_arrivals $pin $corner] early arrival
          dict lappend registers $clock_name,$corner $arrival
          if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            dict lappend ports $clock_name,$corner $arrival
            dict lappend ports_midway $clock_name,$corner [expr {($early + $arrival) / 2.0}]
          }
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
  puts $report "SRAM clock gates (or the SRAM pin where it has none), late arrival (ps) at the gate's clock pin, at the SRAM pin and the"
  puts $report "mean at the registers of its clock, and the SRAM pin less that mean"
  puts $report [format "%-48s %-5s %7s %7s %7s %7s %7s %7s %7s %7s %9s" gate clock slow_in slow_pin slow_reg slow_off \
    fast_in fast_pin fast_reg fast_off pin_um]
  foreach entry $macro_pins {
    lassign $entry clock_name iterm gate
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$gate eq "" && !$allow_ungated} {
      utl::error FLW 957 "[get_full_name $pin] has no clock gate."
    }
    if {$gate eq ""} {
      set row [list [get_full_name $pin] $clock_name]
    } else {
      set row [list [$gate getName] $clock_name]
    }
    foreach corner $corners {
      set pin_arrival [clock_arrival $pin $corner]
      set register_mean [mean [dict get $registers $clock_name,$corner]]
      if {$gate eq ""} {
        lappend row -
      } else {
        lappend row [format %.1f [clock_arrival [get_pins "[$gate getName]/CLK"] $corner]]
      }
      lappend row [format %.1f $pin_arrival] [format %.1f $register_mean] [format %+.1f [expr {$pin_arrival - $register_mean}]]
    }
    if {$gate eq ""} {
      lappend row -
    } else {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lassign [$gate getLocation] gate_x gate_y
      lappend row [format %.1f [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $microns}]]
    }
    puts $report [format "%-48s %-5s %7s %7s %7s %7s %7s %7s %7s %7s %9s" {*}$row]
  }

  # The port registers of rd_clk are the read port's, and their mean midway between early
  # and late is the insertion delay that the port budgets count.
  puts $report "\nRegister means, late arrival (ps), and at the port registers (on rd_clk the read port's) also midway between early\nand late"
  puts $report [format "%-7s %-5s %9s %8s %6s %8s %8s" clock corner registers mean ports mean midway]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner $corners {
      if {![dict exists $registers $clock_name,$corner]} {
        continue
      }
      set values [dict get $registers $clock_name,$corner]
      if {[dict exists $ports $clock_name,$corner]} {
        set port_values [dict get $ports $clock_name,$corner]
        set port_columns [format "%6d %8.1f %8.1f" [llength $port_values] [mean $port_values] \
          [mean [dict get $ports_midway $clock_name,$corner]]]
      } else {
        set port_columns [format "%6d %8s %8s" 0 - -]
      }
      puts $report [format "%-7s %-5s %9d %8.1f %s" $clock_name $corner [llength $values] [mean $values] $port_columns]
    }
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
