# Both corners, as in the flow's final stage, from the final database, its SDC and its
# extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEASURE_DB)
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_gates.tcl]

# A register clock pin on the clock port's own net means that there is no tree to measure.
set block [ord::get_db_block]
set without_tree 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach sink [clock_sinks $net ""] {
      if {[[[lindex $sink 0] getNet] getId] == [$net getId]} {
        incr without_tree
      }
    }
  }
}
if {$without_tree > 0} {
  utl::error FLW 958 "$without_tree clock pins hang on a clock port's own net, so the database has no clock tree."
}

read_spef $::env(MEASURE_SPEF)
# Release 1.0 had its SRAM clock pins on the register tree, with no gate.
report_clock_gates $::env(GATES_REPORT) 1
