# kudu_dde detailed routing

source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
source $::env(ROUTE_FINISH_TCL)
load_stage 10_groute
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir

# Fill the rows, so that the router sees every rail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail, with no report left from an earlier run
file delete $report_dir/route_detailed_drc.rpt $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_detailed_drc.rpt -verbose 1

# Mend the markers and rings of wire that routing left, and report the violations of the wiring that is saved
puts "markers left after finishing: [finish_wiring]"
report_route_violations $report_dir/route_drc.rpt

# Check antennas
check_antennas -report_file $report_dir/antenna.rpt

# Stop on router violations and wiring faults that signoff/pending does not list
check_routing $report_dir/route_drc.rpt $build_dir/11_route.failed.odb

save_stage 11_route
