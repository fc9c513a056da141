# kudu_dde hold repair of the routed design at the fast corner alone

# The sign-off times one corner at a time, and the port budgets count from the register that it picks at the mean
# clock arrival of that corner. With both corners loaded the timer picks one register for both, and the stages
# before read port hold at FF up to a few ps better than the sign-off. This stage loads the fast corner alone, so that
# the register and the hold slack are those of the sign-off, and repairs what misses the margin.
set layout_corners fast
source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
load_stage 13_shift 1 none

# Time the functional mode on extracted parasitics, with the constraints read after extraction
# Both modes share the port budgets, and on the layout of run r10 the ends under the margin were the same in both
# (ingress ports into their port registers and a few lane registers), so the functional mode serves.
time_extracted 13_shift $::env(FUNC_SDC)
report_worst_slack -min
puts "hold ends under 7 ps at FF: [llength [find_timing_paths -path_delay min -slack_max 7 -group_path_count 100000 \
  -endpoint_path_count 1]]"

# Repair, reroute and extract again
source $::env(ROUTED_HOLD_REPAIR_TCL)

# Check the result, and stop on router violations and wiring faults that signoff/pending does not list
check_routed_stage 13_final final
write_spef $build_dir/final.spef
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 13_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
