source [file join [file dirname [info script]] resize_down.tcl]

# REPORTS
source [file join [file dirname [info script]] timing_summary.tcl]
report_stage_timing 5_1_grt_timing.rpt
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes 5_1_grt_classes.rpt
