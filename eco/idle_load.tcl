# The spliced DEF becomes the routed database of the final step. DEF keeps no dont_touch, so
# the rewiring stage's list of it is applied again.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IDLE_SPLICED)

set block [ord::get_db_block]
set list_file [open $::env(IDLE_DONT_TOUCH)]
foreach line [split [string trim [read $list_file]] "\n"] {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    utl::error FLW 985 "No $kind $name for dont_touch"
  }
  $object setDoNotTouch 1
}
close $list_file

write_db $::env(RESULTS_DIR)/5_route.odb
