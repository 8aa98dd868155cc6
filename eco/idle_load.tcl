source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_rewired.odb 5_route.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTED CHANGED NETS
# The rewired database keeps every other net, the pins and the flags exactly as released. Each
# changed net's wiring is written into it from its DEF statement in the routing session, one
# path for each ROUTED or NEW part.
proc take_point {tokens index x y} {
  if {[lindex $tokens $index] ne "("} {
    error "expected ( at token $index"
  }
  set new_x [lindex $tokens [expr {$index + 1}]]
  set new_y [lindex $tokens [expr {$index + 2}]]
  set next [expr {$index + 3}]
  if {[lindex $tokens $next] ne ")"} {
    error "point with an extension at token $index"
  }
  list [expr {$new_x eq "*" ? $x : $new_x}] [expr {$new_y eq "*" ? $y : $new_y}] [expr {$next + 1}]
}

proc encode_net {statement} {
  set tokens [regexp -all -inline {\S+} $statement]
  set net [$::block findNet [lindex $tokens 1]]
  if {$net eq "NULL"} {
    error "no net [lindex $tokens 1]"
  }
  if {[$net getWire] ne "NULL"} {
    error "[$net getName] still has wiring"
  }
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 0 || [lindex $tokens [expr {$start - 1}]] ne "+"} {
    error "[$net getName] has no + ROUTED"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index [expr {$start + 1}]
  set x ""
  set y ""
  while {[lindex $tokens $index] ne ";"} {
    set layer [$::tech findLayer [lindex $tokens $index]]
    if {$layer eq "NULL"} {
      error "[$net getName]: no layer [lindex $tokens $index]"
    }
    $encoder newPath $layer ROUTED
    lassign [take_point $tokens [expr {$index + 1}] $x $y] x y index
    $encoder addPoint $x $y
    while {[lindex $tokens $index] ni {NEW ;}} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        lassign [take_point $tokens $index $x $y] x y index
        $encoder addPoint $x $y
      } elseif {$token eq "RECT"} {
        if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
          error "[$net getName]: unreadable RECT at token $index"
        }
        $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        incr index 7
      } elseif {[set via [$::tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
        incr index
      } else {
        error "[$net getName]: '$token' is not read"
      }
    }
    if {[lindex $tokens $index] eq "NEW"} {
      incr index
    }
  }
  $encoder end
}

set routed [open $::env(IDLE_ROUTED)]
set count 0
foreach statement [split [string trim [read $routed]] "\n"] {
  if {[catch {encode_net $statement} message]} {
    utl::error FLW 986 "Routed net not read: $message"
  }
  incr count
}
close $routed
puts "ECO: wiring of $count changed nets written into the rewired database"

write_db $::env(RESULTS_DIR)/5_route.odb
