# kudu_dde repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 6_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
repair_design

# Repair setup, then legalize
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing with wires estimated from placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 7_resize
