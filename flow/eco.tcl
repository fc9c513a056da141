# kudu_dde timing repair on the routed design

source [file join [file dirname [info script]] corners.tcl]
load_stage 11_route
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports

# Time the routed design on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair what extraction shows, reroute and extract again
source $::env(ROUTED_REPAIR_TCL)

# Check the result
check_placement -verbose
check_antennas -report_file $report_dir/antenna_eco.rpt
puts "wiring faults: [check_wiring]"
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 12_eco
