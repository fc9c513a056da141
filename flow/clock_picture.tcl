# kudu_dde clock arrival table for the clock picture
# Writes each clk register's middle and its arrival (ps, midway between early and late) and each clock gate's middle.

source [file join [file dirname [info script]] one_corner.tcl]

puts [load_timing_stage $::env(TIMING_STAGE)]
set block [ord::get_db_block]
set table [open $::env(CLOCK_TABLE) w]
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $table [format "register %.3f %.3f %.1f" $x $y [midway_arrival $pin]]
  incr count
}
if {!$count} {
  error "no register is clocked by clk"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $table [format "gate %.3f %.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr gates
  }
}
close $table
puts "clock picture table: $count registers, $gates clock gates"
