# kudu_dde repair of the routed design in shift mode

source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
load_stage 12_eco 1 none

# Time shift mode on extracted parasitics, with the constraints read after extraction as in the functional repair
# The functional constraints hold scan_en at 0, which hides the slew of its tree, and leave rst_n without a hold
# check, which the tester's synchronous reset has. Both are repaired here.
time_extracted 12_eco $::env(SHIFT_SDC)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair, reroute and extract again, with 5% of each slew limit in hand
# The repair buffers and sizes the scan_en tree up to the limit, and the sign-off, which extracts every net exactly,
# read one gate's enable pin 2.7% slower than this stage (150.05 against 146.16 ps at SS).
set routed_slew_margin 5
source $::env(ROUTED_REPAIR_TCL)

# Check the result, and stop on router violations and wiring faults that signoff/pending does not list
check_routed_stage 13_shift shift
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 13_shift
