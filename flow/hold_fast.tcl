# kudu_dde hold repair of the routed design at the fast corner alone

# The sign-off times one corner at a time, and the port budgets count from the register that it picks at the mean
# clock arrival of that corner. With both corners loaded the timer picks one register for both, and the stages
# before read port hold at FF up to a few ps better than the sign-off. This stage loads the fast corner alone, so that
# the register and the hold slack are those of the sign-off, and repairs what misses the margin.
set layout_corners fast
source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
load_stage 13_shift 1 none
set report_dir $build_dir/reports

# Time the functional mode on extracted parasitics, with the constraints read after extraction
# Both modes share the port budgets, and the ends near the margin are the same in both (ingress ports into their
# port registers), so the functional mode serves; the shift mode is read again below.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/13_shift.spef
read_spef $build_dir/13_shift.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
puts "hold ends under 7 ps at FF: [llength [find_timing_paths -path_delay min -slack_max 7 -group_path_count 100000 \
  -endpoint_path_count 1]]"

# Repair, reroute and extract again
source $::env(ROUTED_HOLD_REPAIR_TCL)

# Check the result, and stop on router violations and wiring faults that signoff/pending does not list
check_placement -verbose
check_antennas -report_file $report_dir/antenna_final.rpt
file delete $report_dir/final_drc.rpt
report_route_violations $report_dir/final_drc.rpt
check_routing $report_dir/final_drc.rpt $build_dir/13_final.failed.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 13_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
