# kudu_dde timing repair on the routed design

source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
load_stage 11_route 1 none
set report_dir $build_dir/reports

# Time the routed design on extracted parasitics
# The constraints are read once the wires are extracted, because the port budgets count from the register at the mean
# clock arrival, which the timer picks when it reads them. Read before, it picks one by the tree's cells alone, up to
# 20 ps earlier than the one that the sign-off picks on extracted wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/11_route.spef
read_spef $build_dir/11_route.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Give the clock gates whose enable is near its setup limit the SLVT flavour of their size
# A gate's enable is timed to the clock at the gate, a stage ahead of its registers', and sets up in 45 to 55 ps at SS
# in LVT against 35 to 48 ps in SLVT. The flavours share their footprint and pins, so the routes stay as they are.
# The repair does not change the flavour of clock gates.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)L$} $master -> stem]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack < $::env(GATE_ENABLE_SLACK)} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
  }
}
puts "clock gates given SLVT for their enable setup: $swapped"
report_worst_slack -max

# Repair what extraction shows, reroute and extract again
source $::env(ROUTED_REPAIR_TCL)

# Check the result, and stop on router violations and wiring faults that signoff/pending does not list
check_placement -verbose
check_antennas -report_file $report_dir/antenna_eco.rpt
file delete $report_dir/eco_drc.rpt
report_route_violations $report_dir/eco_drc.rpt
check_routing $report_dir/eco_drc.rpt $build_dir/12_eco.failed.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 12_eco
