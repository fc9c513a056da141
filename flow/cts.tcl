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

# Collect the clk registers with their arrivals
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

# Mean clock arrival at the registers within reach of a point
# The reach doubles, up to four times, where no register lies within it.
proc mean_arrival {x y} {
  for {set reach $::reach} {$reach <= 4 * $::reach} {set reach [expr {2 * $reach}]} {
    set sum 0.0
    set count 0
    foreach entry $::clock_pins {
      lassign $entry px py arrival
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count} {
      return [expr {$sum / $count}]
    }
  }
  return ""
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
# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Latest arrival at a pin of an instance
proc pin_arrival {inst pin} {
  get_property [get_pins "[get_full_name [get_cells [string map {\\ {}} [$inst getName]]]]/$pin"] arrival_max_rise
}

# Pick the upright tap nearest in time to a target arrival, with a price on distance
proc nearest_tap {x y target} {
  set best ""
  set best_cost 1e30
  foreach tap $::taps {
    lassign $tap net tx ty arrival
    set cost [expr {abs($arrival - $target) + 0.2 * [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# Move the clock gates over port registers to taps ahead of the mean arrival
# The tree builder hangs a clock gate on a leaf and clocks its registers 20 to 45 ps after the others, which
# takes the port registers out of their window around the mean arrival and breaks the hold of inputs that have
# no minimum delay. The gate is moved to the upright tap that puts its port registers a set lead ahead of the mean.
estimate_parasitics -placement
set mean [expr {[tcl::mathop::+ {*}[lmap entry $clock_pins {lindex $entry 2}]] / [llength $clock_pins]}]
set port_gates {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_)} [$bterm getName]]} {
    continue
  }
  set register [port_register $net [expr {[$bterm getIoType] eq "INPUT"}]]
  if {$register eq "NULL"} {
    continue
  }
  set driver [net_driver [[$register findITerm CLK] getNet]]
  while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    if {[dict exists $upright $net]} {
      set driver NULL
      break
    }
    set driver [net_driver $net]
  }
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    dict lappend port_gates $driver [pin_arrival $register CLK]
  }
}
foreach {gate arrivals} $port_gates {
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {$registers - [pin_arrival $gate CLK]}]
  lassign [$gate getLocation] x y
  set tap [nearest_tap $x $y [expr {$mean - $::env(PORT_CLOCK_LEAD) - $offset}]]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $tap 0]
  puts [format "%s: %d port registers at %.1f ps against a mean of %.1f, gate moved to %s at %.1f ps" \
    [$gate getName] [llength $arrivals] $registers $mean [[lindex $tap 0] getName] [lindex $tap 3]]
}

# Reorder each scan chain by clock net, latest arrival first
# Flops on one clock net shift with little skew, and between nets each chain steps from a later arrival to an
# earlier one, so that shift hold is met with few delay cells. The chains keep the flops that stitching gave them.
estimate_parasitics -placement
set band [ord::microns_to_dbu $::env(SCAN_BAND_HEIGHT)]
set net_arrivals {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set start ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    set start [[[$iterm getInst] findITerm Y] getNet]
  }
  set groups {}
  set flop [next_flop $start]
  while {$flop ne ""} {
    set clock_net [[$flop findITerm CLK] getNet]
    if {![dict exists $net_arrivals $clock_net]} {
      set driver [net_driver $clock_net]
      dict set net_arrivals $clock_net [pin_arrival $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
    }
    lassign [$flop getLocation] x y
    dict lappend groups $clock_net [list $flop $x $y]
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  set order {}
  set nets [lmap clock_net [dict keys $groups] {list $clock_net [dict get $net_arrivals $clock_net]}]
  foreach entry [lsort -real -decreasing -index 1 $nets] {
    set flops [serpentine [dict get $groups [lindex $entry 0]] $band]
    lappend order {*}[lmap flop $flops {lindex $flop 0}]
  }
  while {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  set previous $start
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan_out"]
  }
  set input [[output_buffer "scan_out\[$chain\]"] findITerm A]
  $input disconnect
  $input connect $previous
  puts "chain $chain: [llength $order] flops on [dict size $groups] clock nets"
}
puts "cells left driving nothing after reordering, removed: [remove_idle_cells]"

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
