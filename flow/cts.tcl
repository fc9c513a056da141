# kudu_dde clock trees

source [file join [file dirname [info script]] corners.tcl]
load_stage 8_stitch 0
estimate_parasitics -placement

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before their registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off: [llength $macro_clock_pins]"

# Build the trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the ungated, upright nets of the clk tree
set upright {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    dict set upright $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

# Mean clock arrival at the registers within reach of a point
set reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend clock_pins [list $x $y [get_property $pin arrival_max_rise]]
}
proc mean_arrival {x y} {
  set sum 0.0
  set count 0
  foreach entry $::clock_pins {
    lassign $entry px py arrival
    if {abs($px - $x) + abs($py - $y) <= $::reach} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

# List the tree's buffers on upright nets, with the arrival at their outputs
set taps {}
foreach net [dict keys $upright] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set pin [get_pins -quiet "[$inst getName]/Y"]
      if {[llength $pin]} {
        lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
      }
    }
  }
}
puts "clk taps for the SRAMs: [llength $taps]"

# Hang each SRAM on the tap nearest in time to a set lead on its registers, through a buffer of its own
# Clocking an SRAM ahead of the registers that drive it covers its 50 ps hold in the tree instead of in delay cells.
# Wired straight onto a leaf net, the SRAM clock pin slowed that leaf's registers by 160 ps, hence the buffer.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_delay $::env(SRAM_CLOCK_BUFFER_DELAY)
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_nets {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $sram_nets [$inst getName]]} {
    $iterm connect [dict get $sram_nets [$inst getName]]
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set registers [mean_arrival $x $y]
  if {$registers eq ""} {
    error "no clk register within reach of [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set target [expr {$registers - $lead - $buffer_delay}]
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance > 2 * $reach} {
      continue
    }
    set cost [expr {abs($arrival - $target) + 0.2 * [ord::dbu_to_microns $distance]}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clk tap near [$inst getName]"
  }
  set name "[string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock"
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {max([[$block getCoreArea] yMin], $y - [$sram_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  dict set sram_nets [$inst getName] $net
  puts [format "%s on %s: registers %.1f ps, tap %.1f ps" [$inst getName] [[lindex $best 0] getName] \
    $registers [lindex $best 3]]
}
global_connect
detailed_placement
write_db $build_dir/9_cts_tree.odb

# Time the ports from the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Report timing with wires estimated from placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_cts
