# kudu_dde detailed routing

source [file join [file dirname [info script]] corners.tcl]
load_stage 10_groute
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill the rows, so that the router sees every rail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail and count the violations left
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts "router DRC count: [llength [regexp -all -inline -line {^\s*violation type} [read [open $report_dir/route_drc.rpt]]]]"

# Check antennas and wiring
check_antennas -report_file $report_dir/antenna.rpt
check_wiring

save_stage 11_route

