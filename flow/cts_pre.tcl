set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated with M5 and M6 values, not the platform's clock average,
# which is about three times as resistive. The trunks are routed on M5 to M7.
set_wire_rc -clock -layers {M6 M5}

# SRAM CLOCK GATES
# Every SRAM clock pin sits behind a clock gate of its wrapper. Each such gate leaves its
# clock net while the tree is built, so that the tree is balanced for the registers and
# register gates alone. cts_post.tcl feeds it again at the level of the register leaves.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    dict set clock_nets [$net getName] $net
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      utl::error FLW 952 "[$inst getName]/[[$iterm getMTerm] getName] is on the clock net [$net getName] with no clock gate."
    }
  }
}

set ::macro_clock_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set inst [$block findInst [get_full_name $gate]]
  set output [[$inst findITerm GCLK] getNet]
  set macro_pins {}
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL" || ![dict exists $clock_nets [$root getName]]} {
    utl::error FLW 953 "Clock gate [$inst getName] of [join $macro_pins] is on no clock net."
  }
  lappend ::macro_clock_gates [list $inst $root]
  $clock_pin disconnect
}
puts "SRAM clock gates taken off the clock nets: [llength $::macro_clock_gates]"
