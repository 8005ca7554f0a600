estimate_parasitics -global_routing
set summary [open $::env(REPORTS_DIR)/5_grt_timing.rpt w]
puts $summary [report_timing_summary "after global route, global route parasitics"]
close $summary
report_check_types -max_fanout -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_grt_limits.rpt
