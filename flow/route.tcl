# kudu_dde routing

source [file join [file dirname [info script]] corners.tcl]
load_stage 9_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion_route.rpt -verbose

# Repair on global routes, then route the changes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill the rows before detailed routing, so that the router sees the fillers' rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail and count what the router's checker finds
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
puts "router DRC count: [detailed_route -check_only]"

# Check antennas and wiring
check_antennas -report_file $build_dir/reports/antenna.rpt
check_wiring

save_stage 10_route
write_def $build_dir/final.def
