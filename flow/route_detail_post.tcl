# TIMING ON EXTRACTED WIRES
# Routing moves clock latencies by up to 20 ps against the global-route estimate, which
# can use up the hold margin at a port register. Repair runs once more on extracted
# parasitics and routes what it changes.
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

# ROUTER VIOLATIONS
# The stock step goes on to fillers and the final report with violations left, so the
# route stops here instead.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 955 "$violations router violations are left, see 5_route_drc.rpt."
}
