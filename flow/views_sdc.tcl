source [file join [file dirname [info script]] views_corner.tcl]

# CORNERS
# Each port budget counts from the register nearest the mean clock arrival at every corner
# loaded, so all three are loaded here.
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_corner_libraries $corner $corner
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# RESOLVED CONSTRAINTS
# The written file names each budget's reference register, so it needs none of the
# procedures that the sign-off command provides. A mode's files are read in their order.
set ::clock_tree_built 1
foreach source_file $::env(VIEWS_SDC_SOURCE) {
  source $source_file
}
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC)

report_worst_slack -max
report_worst_slack -min
