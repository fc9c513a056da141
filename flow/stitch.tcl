# kudu_dde scan stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 7_resize

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu $::env(SCAN_BAND_HEIGHT)]

# Sort scan flops by clock
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_flops [get_full_name $cell] 1
}
set main {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $ring_flops [string map {\\ {}} [$inst getName]]]} {
    lappend ring [list $inst $x $y]
  } else {
    lappend main [list $inst $x $y]
  }
}
puts "scan flops: [llength $main] on clk, [llength $ring] on ring_clk"

# Cut the clk flops into strips of equal count, west to east
set main_chains [expr {$chains - 1}]
set main [lsort -integer -index 1 $main]
set total [llength $main]
set start 0
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set length [expr {$total / $main_chains + ($chain < $total % $main_chains)}]
  set members($chain) [serpentine [lrange $main $start [expr {$start + $length - 1}]] $band]
  incr start $length
}
set members([expr {$chains - 1}]) [serpentine $ring $band]

# Keep chain ends off synchronizer first stages
# scan_out would otherwise follow an asynchronous input through one flop, so such a flop moves to the chain's start.
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lmap flop $members($chain) {lindex $flop 0}]
  for {set turn 0} {$turn < [llength $order]} {incr turn} {
    if {![string match *first_stage* [[lindex $order end] getName]]} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr moved
  }
  set chain_flops($chain) $order
}
puts "chain ends moved off synchronizer first stages: $moved"

# Wire each chain from scan_in through SI and QN to scan_out
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $chain_flops($chain) {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$flop findITerm QN] "[$flop getName]_scan_out"]
  }
  set input [[output_buffer "scan_out\[$chain\]"] findITerm A]
  dict set ties [$input getNet] 1
  $input disconnect
  $input connect $previous
  set lengths($chain) [llength $chain_flops($chain)]
}

# Buffer the scan inputs, which had no load when the other ports were buffered
for {set chain 0} {$chain < $chains} {incr chain} {
  set buffer [insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net "scan_in\[$chain\]" \
    -buffer_name "scan_in_${chain}_buffer" -net_name "scan_in_${chain}_buffered"]
  set port_buffer($chain) [$block findInst [get_full_name $buffer]]
}
puts "chain lengths: [lmap chain [lsort -integer [array names lengths]] {set lengths($chain)}]"

# Remove the cells that now drive nothing
puts "cells left driving nothing, removed: [remove_idle_cells]"

# Take down the scan_en tree that repair built
# Repair used inverter pairs as well as buffers, so the walk keeps count of the polarity.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set frontier [list [list $scan_enable 0]]
set old_buffers 0
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {$inverted} {
        error "[$inst getName] takes scan_en inverted"
      } else {
        lappend loads $iterm
        continue
      }
      odb::dbInst_destroy $inst
      incr old_buffers
    }
    if {$net ne $scan_enable} {
      odb::dbNet_destroy $net
    }
  }
  set frontier $next
}
foreach iterm $loads {
  $iterm disconnect
}
puts "scan_en: $old_buffers repair buffers and inverters removed, [llength $loads] enable pins"

# Split pins or cells into groups of at most a given size, by halving at the median in x and y by turns
proc split_groups {items limit {vertical 1}} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$vertical ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit [expr {!$vertical}]] \
    [split_groups [lrange $sorted $half end] $limit [expr {!$vertical}]]
}

# Drive each group from a buffer at its centre
# Items are {iterm x y}; the result is the list of new buffers' inputs in the same form.
proc drive_groups {groups master level} {
  set inputs {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $::block $master "${name}_buffer"]
    set net [odb::dbNet_create $::block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# Build the scan_en tree: leaf buffers near the flops, then two levels of strong buffers, then one at the port
set items [lmap iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm $x $y
}]
set leaf [$db findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set trunk [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]
set items [drive_groups [split_groups $items $::env(SCAN_ENABLE_LEAF_FANOUT)] $leaf leaf]
puts "scan_en leaf buffers: [llength $items]"
set level 0
while {[llength $items] > $::env(SCAN_ENABLE_TRUNK_FANOUT)} {
  set items [drive_groups [split_groups $items $::env(SCAN_ENABLE_TRUNK_FANOUT)] $trunk trunk$level]
  puts "scan_en trunk level $level: [llength $items] buffers"
  incr level
}
set port_box [[$block findBTerm scan_en] getBBox]
set root [drive_groups [list $items] $trunk root]
[lindex $root 0 0] connect $scan_enable
[[lindex $root 0 0] getInst] setLocation [[$block getCoreArea] xMin] [$port_box yMin]

# Buffer the long scan wires to the ports and the scan_en tree, then legalize
# The functional constraints hold scan_en at 0, which hides the slew of its tree from repair, so the case is lifted here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_connect
detailed_placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# Check the chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set flop [next_flop [[$port_buffer($chain) findITerm Y] getNet]]
  set count 0
  while {$flop ne ""} {
    incr count
    set last $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  if {$count != $lengths($chain)} {
    error "chain $chain traces $count flops, not $lengths($chain)"
  }
  if {[string match *first_stage* [$last getName]]} {
    error "chain $chain ends on [$last getName]"
  }
}
puts "chains traced: $chains"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_stitch

# Write the scan-inserted netlist for the shift simulation
write_verilog $build_dir/8_stitch.v
