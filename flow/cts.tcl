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

# Split each clock gate into copies at clusters of its registers
# Synthesis gives one gate to each enable, and a gate of up to 582 registers across the die took a sub-tree of its own,
# so that registers on one short path sat at different depths below different gates. Each copy drives one cluster of
# at most CLOCK_GATE_CLUSTER_SIZE registers within CLOCK_GATE_CLUSTER_SPAN (width plus height) from its middle, as the
# last stage of the tree. A set that is too large is cut along the longer side of its box at the widest gap between
# registers, among the cuts that need no more clusters than halving by count, so that the cuts follow the groups in
# which placement left the registers. Clusters of one gate are then merged, closest pair first, while the merged
# cluster stays within both limits. Each copy loads the tree with a 2.3 fF clock pin and a latch that switches every
# cycle, so fewer copies at the same limits take clock power off.
proc cluster_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cluster_fits {sinks} {
  lassign [cluster_box $sinks] width height
  expr {[llength $sinks] <= $::env(CLOCK_GATE_CLUSTER_SIZE)
    && [ord::dbu_to_microns [expr {$width + $height}]] <= $::env(CLOCK_GATE_CLUSTER_SPAN)}
}

proc split_sinks {sinks} {
  if {[cluster_fits $sinks]} {
    return [list $sinks]
  }
  lassign [cluster_box $sinks] width height
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set count [llength $sinks]
  set size $::env(CLOCK_GATE_CLUSTER_SIZE)
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut 0
  set widest -1
  for {set index 1} {$index < $count} {incr index} {
    if {($index + $size - 1) / $size + ($count - $index + $size - 1) / $size > $parts} {
      continue
    }
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]]] [split_sinks [lrange $sorted $cut end]]]
}

proc merge_clusters {clusters} {
  while {1} {
    set best {}
    set count [llength $clusters]
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set merged [concat [lindex $clusters $i] [lindex $clusters $j]]
        if {![cluster_fits $merged]} {
          continue
        }
        lassign [cluster_box $merged] width height
        if {$best eq {} || $width + $height < [lindex $best 0]} {
          set best [list [expr {$width + $height}] $i $j]
        }
      }
    }
    if {$best eq {}} {
      return $clusters
    }
    lassign $best span i j
    set clusters [lreplace [lreplace $clusters $j $j] $i $i [concat [lindex $clusters $i] [lindex $clusters $j]]]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [merge_clusters [split_sinks $sinks]]
  if {[llength $clusters] == 1} {
    continue
  }
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    $copy setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates], copies added: $copies"

# Size the gates for their clusters
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {[string match ICG* $master]} {
    set size [[ord::get_db] findMaster [regsub {^ICGx[0-9a-zA-Z]+_} $master "$::env(CLOCK_GATE_SIZE)_"]]
    if {$size eq "NULL"} {
      error "no $::env(CLOCK_GATE_SIZE) of the flavour of $master"
    }
    $gate swapMaster $size
  }
}
global_connect

# Build the trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr $::env(CTS_NDR)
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

# Give the upper nets of the clk tree double width and spacing
# These nets feed tree buffers alone and carry the clock across the die, where the wire takes most of each level's
# delay.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [dict keys $upright] {
  set upper 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set upper 0
    }
  }
  if {$upper} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "upper clk nets at double width and spacing: $trunk_nets"

# Collect the clk registers with their arrivals
set clock_pins {}
set register_arrival {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set arrival [get_property $pin arrival_max_rise]
  lappend clock_pins [list $x $y $arrival]
  dict set register_arrival [get_full_name [$pin instance]] $arrival
}

# Mean clock arrival at the registers that launch into a macro
proc launch_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set sum 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $::register_arrival $name]} {
      set sum [expr {$sum + [dict get $::register_arrival $name]}]
      incr count
    }
  }
  if {!$count} {
    error "no clk register launches into [$inst getName]"
  }
  return [expr {$sum / $count}]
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
puts "clk taps for the port gates: [llength $taps]"

# List every pin on the upright nets with its arrival
proc upright_points {} {
  set points {}
  foreach net [dict keys $::upright] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet "[get_full_name [get_cells [string map {\\ {}} [$inst getName]]]]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $net $x $y [get_property $pin arrival_max_rise]]
    }
  }
  return $points
}

# Pick the upright pin from which a buffer clocks a macro pin closest to a target arrival
# The arrival is foretold as the pin's own, plus the buffer's delay, plus 0.2 ps for each micron of wire.
proc pick_point {x y target buffer_delay} {
  set best ""
  set best_cost 1e30
  foreach point $::points {
    lassign $point net px py arrival
    set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
    if {$distance > $::env(SRAM_CLOCK_REACH)} {
      continue
    }
    set cost [expr {abs($arrival + $buffer_delay + 0.2 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best [list $net $px $py $arrival $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clk tap within reach of ($x, $y)"
  }
  return $best
}

# Hang each SRAM on an upright net through two buffers of its own, a set lead ahead of its launching registers
# Clocking an SRAM ahead of the registers that drive it covers its 50 ps hold in the tree instead of in delay cells.
# Wired straight onto a leaf net, the SRAM clock pin slowed that leaf's registers by 160 ps, hence the buffers. A
# small buffer at the tap keeps the wire to the macro off the tree, which had delayed the registers under a tap by up
# to 24 ps, and a large one at the macro pin drives its 25 fF, which at the end of a long wire cost up to 60 ps.
set lead $::env(SRAM_CLOCK_LEAD)
set tap_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP_BUFFER)]
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set points [upright_points]
set sram_nets {}
set hookups {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $sram_nets [$inst getName]]} {
    $iterm connect [dict get $sram_nets [$inst getName]]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set registers [launch_arrival $inst]
  set point [pick_point $x $y [expr {$registers - $lead}] $::env(SRAM_CLOCK_BUFFER_DELAY)]
  set name "[string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock"
  set tap [odb::dbInst_create $block $tap_buffer "${name}_tap"]
  set feed [odb::dbNet_create $block "${name}_feed"]
  $feed setSigType CLOCK
  [$tap findITerm A] connect [lindex $point 0]
  [$tap findITerm Y] connect $feed
  $tap setLocation [lindex $point 1] [lindex $point 2]
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {max([[$block getCoreArea] yMin], $y - [$sram_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  dict set sram_nets [$inst getName] $net
  dict set hookups [$inst getName] [list $inst $iterm $tap $x $y $registers $point]
}
puts "SRAM clock buffers: [dict size $hookups] pairs"

# Measure each SRAM's lead and move the buffers that missed it by more than 10 ps
# The first pick foretells the buffers' delay, and the second takes the delay measured from the tap to the pin.
estimate_parasitics -placement
set points [upright_points]
foreach {name hookup} $hookups {
  lassign $hookup inst iterm tap x y registers point
  set clock_arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  set tap_arrival [get_property [get_pins "[$tap getName]/A"] arrival_max_rise]
  set offset [expr {$clock_arrival - $tap_arrival - 0.2 * [lindex $point 4]}]
  set missed [expr {$registers - $clock_arrival - $lead}]
  if {abs($missed) > 10} {
    set point [pick_point $x $y [expr {$registers - $lead}] $offset]
    set input [$tap findITerm A]
    $input disconnect
    $input connect [lindex $point 0]
    $tap setLocation [lindex $point 1] [lindex $point 2]
  }
  puts [format "%s: registers %.1f ps, first clock %.1f ps (%+.1f off the lead), buffer and wire %.1f ps, tap %s at %.1f ps, %.0f um" \
    $name $registers $clock_arrival $missed $offset [[lindex $point 0] getName] [lindex $point 3] [lindex $point 4]]
}
estimate_parasitics -placement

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

# Move the reset synchronizer of clk to the ungated leaf whose registers arrive nearest the mean
# Its first stage is the port register of rst_n, and no clock gate clocks it. The tree builder hung it on an early
# leaf, and in run r3 both stages were clocked 34 ps ahead of the mean at the slow corner, out of the port registers'
# window. Both stages move together, so that the synchronizer keeps one leaf.
estimate_parasitics -placement
set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $upright $net]} {
    dict lappend leaves $net [get_property $pin arrival_max_rise]
  }
}
set first_stage [port_register [[$block findBTerm rst_n] getNet] 1]
if {$first_stage eq "NULL" || ![string match *first_stage* [$first_stage getName]]} {
  error "rst_n reaches no synchronizer first stage through buffers"
}
set second_stage [$block findInst [string map {first_stage sync_out} [$first_stage getName]]]
if {$second_stage eq "NULL"} {
  error "no second stage beside [$first_stage getName]"
}
lassign [$first_stage getLocation] x y
set best ""
set best_cost 1e30
foreach {net arrivals} $leaves {
  set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [[net_driver $net] getLocation] dx dy
  set cost [expr {abs($arrival - $mean) + 0.2 * [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]}]
  if {$cost < $best_cost} {
    set best [list $net $arrival]
    set best_cost $cost
  }
}
set before [pin_arrival $first_stage CLK]
foreach stage [list $first_stage $second_stage] {
  set clock_pin [$stage findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
}
puts [format "reset synchronizer: clocked at %.1f ps against a mean of %.1f, moved to %s, whose registers arrive at %.1f ps" \
  $before $mean [[lindex $best 0] getName] [lindex $best 1]]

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
  # End a chain of clk on its flop clocked nearest the mean arrival, and no chain on a synchronizer's first stage
  # The last flop drives scan_out, whose budgets make it a port register in the functional mode too. Latest first
  # alone ends each chain on its earliest leaf: on one placement, seven chain ends were clocked 30 to 36 ps ahead of
  # the mean, at the edge of the port registers' window.
  set last ""
  set last_cost 1e30
  foreach flop $order {
    if {[string match *first_stage* [$flop getName]] || \
        ![dict exists $register_arrival [string map {\\ {}} [$flop getName]]]} {
      continue
    }
    set cost [expr {abs([pin_arrival $flop CLK] - $mean)}]
    if {$cost < $last_cost} {
      set last $flop
      set last_cost $cost
    }
  }
  if {$last ne ""} {
    set index [lsearch -exact $order $last]
    set order [concat [lreplace $order $index $index] [list $last]]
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
  puts [format "chain %d: %d flops on %d clock nets, the last clocked at %.1f ps (clk mean %.1f)" $chain [llength $order] \
    [dict size $groups] [pin_arrival [lindex $order end] CLK] $mean]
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
repair_hold $::env(HOLD_SLACK_MARGIN)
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
