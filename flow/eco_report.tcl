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

# Report each table bank's hit into hit_q and into the enables of its bucket's clock gates
foreach bank {0 1 2 3 4 5 6 7} {
  set hit [get_property [get_pins "u_table.g_bank\\\[$bank\\\].hit_q*/D"] slack_max]
  set worst 1e9
  foreach pin [get_pins "u_table.g_bank\\\[$bank\\\].u_bucket_gate.u_icg*/ENA"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts [format "table bank %d: setup slack %.1f ps at hit_q, %.1f ps at the bucket gates" $bank $hit $worst]
}
