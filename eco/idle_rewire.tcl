source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IDLE_START) 5_route.sdc

set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set changed {}

# The global router follows every connection and wire change from here on, and routes the
# nets that they touch when the incremental route ends. The changed nets use M2 to M5, with
# their pins on M1.
set_routing_layers -signal M2-M5
global_route -start_incremental

proc micron {value} {
  format %.2f [expr {double($value) / $::unit}]
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "No instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "[$inst getName]/$pin is open"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Through buffers and inverters towards the driver: the first other cell.
proc net_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# The cells of a combinational cone, from a net back to registers and ports.
proc fanin_cone {net} {
  set cone {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    dict set cone [$inst getName] $inst
    lappend todo {*}[dict values [input_nets $inst]]
  }
  return $cone
}

# Layers of a net's routed wiring.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
        dict set layers [$layer getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  lsort [dict keys $layers]
}

# REGISTERS
# Registers have QN alone, which is 1 in the idle state of each term below.
set ingress_registers {
  u_ingress.beat_count[0]$_DFF_P_
  u_ingress.beat_count[1]$_DFF_P_
  u_ingress.check_state[0]$_DFF_P_
  u_ingress.check_state[1]$_DFF_P_
  u_ingress.queue_count[0]$_DFF_P_
  u_ingress.queue_count[1]$_DFF_P_
  u_ingress.queue_count[2]$_DFF_P_
  u_ingress.queue_count[3]$_DFF_P_
  u_ingress.queue_count[4]$_DFF_P_
}
set lane_registers {
  g_lane[0].u_lane.u_code.slot_busy$_DFFE_PP_
  g_lane[0].u_lane.u_prep.busy$_DFFE_PP_
  g_lane[0].u_lane.u_reg_fmt.running$_DFFE_PP_
}
set idle {}
foreach name [concat $ingress_registers $lane_registers] {
  set register [find_inst $name]
  dict set idle $name [pin_net $register QN]
  lassign [center $register] x y
  puts "ECO: term [[dict get $idle $name] getName] from $name at ([micron $x], [micron $y])"
}

# READ DATA REGISTER OF STATUS BIT 12
set read_register [find_inst {u_cfg.crdata[12]$_DFF_P_}]
set read_data [pin_net $read_register D]
puts "ECO: STATUS bit 12 is [$read_register getName], D on [$read_data getName]"

# STATUS READ SELECT
# STATUS bits 17:16 are slot_ready as seen in clk. The gate that brings slot_ready[0] into the
# D cone of crdata[16] pairs it in one OR term with the STATUS read select, which is low in the
# cycle that serves a STATUS read. Bit 12 takes the same select.
set slot_ready [find_inst {u_slot_ctrl.slot_ready[0]$_DFFE_PP_}]
set cone [fanin_cone [pin_net [find_inst {u_cfg.crdata[16]$_DFF_P_}] D]]
set status_read_n ""
foreach gate [dict values $cone] {
  dict for {pin net} [input_nets $gate] {
    if {[net_source $net] ne $slot_ready || ![regexp {^([A-Z])([12])$} $pin -> term index]} {
      continue
    }
    set partner [$gate findITerm $term[expr {3 - $index}]]
    if {$partner eq "NULL" || ![regexp {^O?A2} [[$gate getMaster] getName]]} {
      utl::error FLW 972 "[$gate getName] reads slot_ready\[0\] outside an OR term"
    }
    set status_read_n [$partner getNet]
    puts "ECO: STATUS read select [$status_read_n getName] at [$gate getName]/[[$partner getMTerm] getName],\
      paired with $pin ([[$gate getMaster] getName])"
  }
}
if {$status_read_n eq ""} {
  utl::error FLW 973 "No STATUS read select found beside slot_ready\[0\]"
}

# TAPPED NETS
# A tapped net is rerouted whole on M1 to M5, so one with base wiring above M5 can't be tapped
# without changing the frozen layers.
foreach net [concat [dict values $idle] [list $status_read_n $read_data]] {
  set layers [wire_layers $net]
  puts "ECO: [$net getName] has [llength [$net getITerms]] pins on [join $layers {, }]"
  foreach layer $layers {
    if {![regexp {^M[1-5]$} $layer]} {
      utl::error FLW 974 "[$net getName] has base wiring on $layer"
    }
  }
}

# SPARE GROUPS
# A group is free while every gate input is on its tie net and no gate output has a load.
set spare_roles {inv0 inv1 nand0 nand1 nor0 nor1 aoi21 oai21 aoi22 xor buf}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tielo$} [$inst getName] -> group]} {
    continue
  }
  set free 1
  set tie [pin_net $inst L]
  foreach role $spare_roles {
    set cell [$block findInst spare_${group}_$role]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
  }
  if {$free} {
    dict set groups $group [center $inst]
  }
}
puts "ECO: [dict size $groups] free spare groups"

proc nearest_group {registers} {
  set x 0
  set y 0
  foreach name $registers {
    lassign [center [find_inst $name]] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set best ""
  dict for {group place} $::groups {
    lassign $place gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  dict unset ::groups $best
  puts "ECO: group $best for [join $registers {, }], [micron $best_distance] um from their centre"
  return $best
}

# REWIRING
# A used gate and its group's tie net lose dont_touch for the edit, and the tie net gets it
# back afterwards. An input left on the tie net reads 0.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::changed $net
  return $net
}

proc use_gate {group role pins output} {
  set gate [$::block findInst spare_${group}_$role]
  set tie [$::block findNet spare_${group}_low]
  $gate setDoNotTouch 0
  $tie setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$gate findITerm $pin]
    if {[$iterm getNet] ne $tie} {
      utl::error FLW 975 "[$gate getName]/$pin is not on [$tie getName]"
    }
    $iterm disconnect
    $iterm connect $net
    lappend ::changed $net
  }
  [$gate findITerm Y] connect $output
  lappend ::changed $tie $output
  $tie setDoNotTouch 1
  lappend ::used $gate
  lassign [center $gate] x y
  puts "ECO: [$gate getName] ([[$gate getMaster] getName]) at ([micron $x], [micron $y]):\
    [join [lmap {pin net} $pins {string cat $pin = [$net getName]}] {, }] -> [$output getName]"
  return $output
}

proc term {name} {
  dict get $::idle $name
}

# Two NAND2 and a NOR2 of one group: the AND of four nets.
proc and_of_four {group nets names} {
  lassign $nets a b c d
  lassign $names low_n high_n out
  set low [use_gate $group nand0 [dict create A $a B $b] [new_net $low_n]]
  set high [use_gate $group nand1 [dict create A $c B $d] [new_net $high_n]]
  use_gate $group nor0 [dict create A $low B $high] [new_net $out]
}

set used {}

# beat count and check state both zero
set registers [lrange $ingress_registers 0 3]
set beat_check [and_of_four [nearest_group $registers] [lmap name $registers {term $name}] \
  {idle_beat_n idle_check_n idle_beat_check}]

# queue empty, then the ingress term
set registers [lrange $ingress_registers 4 7]
set group [nearest_group $registers]
set queue [and_of_four $group [lmap name $registers {term $name}] {idle_queue_low_n idle_queue_high_n idle_queue}]
set ingress_n [use_gate $group aoi21 [dict create A1 $beat_check A2 $queue] [new_net idle_ingress_n]]
set ingress [use_gate $group inv0 [dict create A $ingress_n] [new_net idle_ingress]]

# lane term with the last queue bit, then idle low-active
set registers [concat $lane_registers [lrange $ingress_registers 8 8]]
set group [nearest_group $registers]
set lane [and_of_four $group [lmap name $registers {term $name}] {idle_code_n idle_walk_n idle_lane}]
set idle_n [use_gate $group aoi21 [dict create A1 $lane A2 $ingress] [new_net idle_n]]

# STATUS bit 12: D = D_old | (STATUS read & idle)
set group [nearest_group [list {u_cfg.crdata[12]$_DFF_P_}]]
set read_data_n [use_gate $group inv0 [dict create A $read_data] [new_net idle_read_data_n]]
set status_data [new_net idle_status_data]
[$read_register findITerm D] disconnect
[$read_register findITerm D] connect $status_data
use_gate $group oai21 [dict create A1 $status_read_n A2 $idle_n B $read_data_n] $status_data

# DONT_TOUCH
# Every unused spare cell keeps it, and each used gate gets it back as part of the function.
foreach gate $used {
  $gate setDoNotTouch 1
}

# CHANGED NETS
set names [lsort -unique [lmap net $changed {$net getName}]]
set out [open $::env(IDLE_CHANGED) w]
foreach name $names {
  puts $out $name
}
close $out
puts "ECO: [llength $used] spare gates used, [llength $names] nets changed, listed in $::env(IDLE_CHANGED)"

foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $::env(RESULTS_DIR)/5_1_rewired.odb
write_def $::env(RESULTS_DIR)/5_1_rewired.def

source [file join [file dirname [info script]] idle_route.tcl]
