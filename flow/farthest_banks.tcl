# kudu_dde farthest banks

set build_dir $::env(BUILD_DIR)
source [file join [file dirname [info script]] procs.tcl]
read_db $build_dir/$::env(TIMING_STAGE).odb
set block [ord::get_db_block]

# Find the centre of the port registers of the south band
set sum_x 0.0
set sum_y 0.0
set count 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if {$net eq "NULL" || [$box yMax] > [$core yMin]} {
    continue
  }
  set register [port_register $net [expr {[$bterm getIoType] eq "INPUT"}]]
  if {$register eq "NULL"} {
    continue
  }
  lassign [$register getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
if {!$count} {
  error "no port register found on the south edge"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
puts [format "farthest banks: %d south port registers, centred at (%.1f, %.1f) um" $count \
  [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]]

# Measure each bank by its macro farthest from that centre
set distances {}
set chosen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_(buffer|table)\.g_bank\[(\d+)\]} $name -> unit bank]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [ord::dbu_to_microns [expr {round(abs($x - $centre_x) + abs($y - $centre_y))}]]
  set key "$unit $bank"
  if {![dict exists $distances $key] || [dict get $distances $key] < $distance} {
    dict set distances $key $distance
  }
}
foreach unit {buffer table} {
  set farthest ""
  foreach key [lsort -dictionary [dict keys $distances "$unit *"]] {
    set distance [dict get $distances $key]
    puts [format "farthest banks: %s bank %s, farthest macro %.0f um" $unit [lindex $key 1] $distance]
    if {$farthest eq "" || $distance > [dict get $distances $farthest]} {
      set farthest $key
    }
  }
  if {$farthest eq ""} {
    error "no $unit bank found"
  }
  puts "farthest $unit bank: [lindex $farthest 1]"
  dict set chosen $unit [lindex $farthest 1]
}

# Compare with the banks that the testbench's latency run names
set runs [open $::env(BENCH_RUNS)]
set line [lsearch -inline [split [read $runs] "\n"] "*+test=latency *"]
close $runs
if {![regexp {\+buffer_bank=(\d+)} $line -> buffer_bank] || ![regexp {\+table_bank=(\d+)} $line -> table_bank]} {
  error "no latency run with both banks in $::env(BENCH_RUNS)"
}
if {$buffer_bank != [dict get $chosen buffer] || $table_bank != [dict get $chosen table]} {
  error "the latency run measures buffer bank $buffer_bank and table bank $table_bank, not the farthest"
}
puts "farthest banks: the latency run measures both"
