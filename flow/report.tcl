# kudu_dde placed design report

source [file join [file dirname [info script]] common.tcl]
load_stage 7_resize
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Check the constraints
check_setup -verbose > $report_dir/check_setup.txt
puts "check_setup: [exec wc -l < $report_dir/check_setup.txt] lines of warnings"

# Report slack and the worst paths
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt

# Sum failing endpoints by unit, with the worst path of each
set by_unit {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set end_pin [get_full_name [$path_end pin]]
  set start_pin [get_full_name [$path_end startpoint]]
  set slack [$path_end slack]
  set unit [lindex [split [string map {\\ {}} $end_pin] .] 0]
  if {$unit eq [string map {\\ {}} $end_pin]} {
    set unit top
  }
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 0.0 $slack $start_pin $end_pin]
  }
  lassign [dict get $by_unit $unit] count total worst start end
  if {$slack < $worst} {
    lassign [list $slack $start_pin $end_pin] worst start end
  }
  dict set by_unit $unit [list [expr {$count + 1}] [expr {$total + $slack}] $worst $start $end]
}
puts "failing setup endpoints by unit (count, TNS ps, WNS ps, worst path)"
dict for {unit figures} $by_unit {
  lassign $figures count total worst start end
  puts [format "  %-10s %6d %10.1f %8.1f  %s -> %s" $unit $count [sta::time_sta_ui $total] [sta::time_sta_ui $worst] $start $end]
}

# Measure how far each port register lies from its pin
set block [ord::get_db_block]
set distances {}
set far {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set register [port_register $net [expr {[$bterm getIoType] eq "INPUT"}]]
  if {$register eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  lassign [$register getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
  lappend distances $distance
  if {$distance > 20} {
    lappend far [$bterm getName]
  }
}
puts [format "port registers: %d, mean %.1f um and largest %.1f um from their pins, %d beyond 20 um (%s)" \
  [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
  [tcl::mathfunc::max {*}$distances] [llength $far] [lrange $far 0 5]]

# Count cells by threshold flavour
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "flavour %-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# Route globally to measure congestion
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
