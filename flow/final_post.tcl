# REPORTS
source [file join [file dirname [info script]] timing_summary.tcl]
report_stage_timing 6_final_timing.rpt
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes 6_final_classes.rpt
source [file join [file dirname [info script]] clock_gates.tcl]
report_clock_gates 6_final_gates.rpt
