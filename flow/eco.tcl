# kudu_dde timing repair on the routed design

source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
load_stage 11_route 1 none

# Time the routed design on extracted parasitics
time_extracted 11_route $::env(FUNC_SDC)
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
check_routed_stage 12_eco eco
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 12_eco
