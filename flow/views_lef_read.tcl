# The cell library defines the rows' site, which the abstract names.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) has no macro $::env(VIEWS_TOP)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# DUMP
# Sizes and shapes in microns, one object a line.
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {double($value) / $dbu}]
  }
}

set dump [open $::env(VIEWS_LEF_DUMP).part w]
puts $dump [list size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set site [$master getSite]
puts $dump [list site [expr {$site eq "NULL" ? "none" : [$site getName]}]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $dump [list obs [[$box getTechLayer] getName] {*}[microns $box]]
}
close $dump
file rename -force $::env(VIEWS_LEF_DUMP).part $::env(VIEWS_LEF_DUMP)
