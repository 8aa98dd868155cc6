# Worst setup (slow) or hold (fast) slack through each listed net, in one mode.
set corner $::env(IDLE_CORNER)
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(IDLE_DB)
read_spef $::env(IDLE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(IDLE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(IDLE_OUT) w]
set list_file [open $::env(IDLE_NETS)]
foreach name [split [string trim [read $list_file]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "$name absent"
    continue
  }
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts $out "$name untimed"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s %.1f %s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $list_file
close $out
