source [file join [file dirname [info script]] views_corner.tcl]

read_corner_libraries $::env(VIEW_CORNER)
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# INPUT HOLD
# The model SDC has no driving cells, so every input switches with an ideal edge as the
# models see it. One tab-separated line an input port: its worst hold slack, the pin and
# register (instance:master) that path reaches and the cells in between. A port without
# a hold check is listed as untimed.
set clock_ports [clock_port_names]

set table [open $::env(VIEWS_PORT_HOLD).part w]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  dict set inputs [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $inputs]] {
  if {$name in $clock_ports} continue
  set port [dict get $inputs $name]
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $table [join [list $name untimed] \t]
    continue
  }
  set slack [get_property $path slack]
  if {abs($slack - [get_property $port slack_min]) > 0.01} {
    error "$name: worst hold path $slack ps against the port's own hold slack [get_property $port slack_min] ps"
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set entry "[get_full_name $inst]:[get_property $inst ref_name]"
    if {$entry ni $cells} {
      lappend cells $entry
    }
  }
  set endpoint [get_property $path endpoint]
  set register port
  if {![get_property $endpoint is_port]} {
    set register [lindex $cells end]
    set cells [lrange $cells 0 end-1]
  }
  puts $table [join [list $name [format %.2f $slack] [get_full_name $endpoint] $register \
    [join $cells " "]] \t]
}
close $table
file rename -force $::env(VIEWS_PORT_HOLD).part $::env(VIEWS_PORT_HOLD)
