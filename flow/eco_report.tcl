# kudu_dde timing of the ECO's result in one mode

source [file join [file dirname [info script]] corners.tcl]
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/13_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $eco_dir/final.spef

# Report both corners on the extracted parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
