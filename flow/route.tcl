# kudu_dde detailed routing

source [file join [file dirname [info script]] corners.tcl]
load_stage 10_groute
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts "router DRC count: [detailed_route -check_only]"

# Check antennas and wiring
check_antennas -report_file $report_dir/antenna.rpt
check_wiring

save_stage 11_route

