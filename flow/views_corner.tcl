# One corner a session: with several loaded, a model takes the slow corner's clock to output.
proc read_corner_libraries {corner {tag ""}} {
  set lists {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  if {![dict exists $lists $corner]} {
    error "corner $corner is none of [dict keys $lists]"
  }
  foreach lib [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
    if {$tag eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $tag $lib
    }
  }
}

# The ports that the clocks are defined on.
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}
