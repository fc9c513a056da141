# kudu_dde global routing

source [file join [file dirname [info script]] corners.tcl]
load_stage 9_cts
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_groute.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 10_groute
