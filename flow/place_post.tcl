set block [ord::get_db_block]

# BANK CHANNELS
foreach blockage $::channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# SCAN ENABLE TREE
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# SPARE GROUPS
source [file join [file dirname [info script]] spares.tcl]

# TIMING BY PATH CLASS
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes 3_3_place_gp_classes.rpt
