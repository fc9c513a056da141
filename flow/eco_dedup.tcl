# kudu_dde release 1.2 ECO: dedup_disable

source [file join [file dirname [info script]] corners.tcl]
source $::env(ROUTE_CHECKS_TCL)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

# Load the final database of release 1.1, or with ECO_NETLIST its synthesized netlist alone
# The netlist gets the same change without scan, placement or routing, as the synthesized netlist of the patched
# design that the sign-off proves the ECO's layout against.
set netlist_only [expr {[info exists ::env(ECO_NETLIST)] && $::env(ECO_NETLIST) ne ""}]
if {$netlist_only} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(ECO_NETLIST)
  link_design kudu_dde
} else {
  load_stage 13_final 1 $::env(ECO_FUNC_SDC)
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set db [ord::get_db]
set start_seconds [clock seconds]

# Record the cells of release 1.1 and their places
set old_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend old_cells $inst [$inst getLocation] [$inst getPlacementStatus]
  }
}
puts "cells of release 1.1: [expr {[llength $old_cells] / 3}]"

# Clear the fillers, which give way to the new cells and come back at the end
if {!$netlist_only} {
  remove_fillers
  global_route -start_incremental
}

# Index the registers by the name that synthesis gave them
set registers_by_name [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $plain]
  if {$cut > 0} {
    dict lappend registers_by_name [string range $plain 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers_by_name $name] || [llength [dict get $::registers_by_name $name]] != 1} {
    error "register $name not found once"
  }
  return [lindex [dict get $::registers_by_name $name] 0]
}

# Write a name as the database keeps it, with its brackets escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_of {inst name} {
  return [[pin $inst $name] getNet]
}

# Centre of a list of instances
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Placed cells that a new cell's nets reach
proc neighbours {cell} {
  set found {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst isPlaced]} {
        lappend found $inst
      }
    }
  }
  if {![llength $found]} {
    error "[$cell getName] reaches no placed cell"
  }
  return $found
}

# Add a cell at a point, or near the cells it connects, to be legalized with the others later
set added {}
set tapped {}
proc add_cell {master name point connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
  if {$cell eq "NULL"} {
    error "cannot create $name of $master"
  }
  foreach {pin net} $connections {
    [pin $cell $pin] connect $net
    lappend ::tapped $net
  }
  if {!$::netlist_only} {
    if {$point eq "near"} {
      set point [centre [neighbours $cell]]
    }
    $cell setLocation {*}$point
    $cell setPlacementStatus PLACED
  }
  lappend ::added $cell
  return $cell
}

set created_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  lappend ::created_nets $net
  return $net
}

# Move a pin to another net, and note the nets whose wiring must go
set touched {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

set flop [expr {$netlist_only ? $::env(ECO_NETLIST_FLOP) : $::env(ECO_FLOP)}]
set logic_flavour $::env(ECO_FLAVOUR)

# Ring node registers that decode a packet
set node u_ring.u_node
set frame_in_n [pin_of [register $node.frame_in] QN]
set taken_n [pin_of [register $node.packet_taken] QN]
set write_n [pin_of [register $node.packet_write] QN]
foreach bit {0 1 2} {
  set index_n($bit) [pin_of [register "$node.byte_index\[$bit\]"] QN]
}
foreach bit {0 1 2 3 4 5 6 7} {
  set address_n($bit) [pin_of [register "$node.packet_address\[$bit\]"] QN]
  set data_n($bit) [pin_of [register "$node.data_in\[$bit\]"] QN]
}
set word8_n [pin_of [register "$node.packet_word\[8\]"] QN]
set node_cells [list [register $node.frame_in] [register $node.packet_taken] [register "$node.packet_address\[2\]"]]
set node_point [centre $node_cells]

# Ring side reset, as the ready flag takes it
set registers u_ring.u_registers
set ring_running [pin_of [register $registers.ring_ready] D]

# Decode a match of flop outputs into one net
# The flops give their complements, so a bit that must be one is a zero at an OR, and a bit that must be zero is a
# one at an AND. Each kind comes in two groups of up to four.
proc decode {name ones_a ones_b zeros_a zeros_b} {
  set short [lindex [split $name .] end]
  set nets {}
  foreach part {ones_a ones_b zeros_a zeros_b ones} {
    dict set nets $part [new_net ${name}_$part]
  }
  set result [new_net $name]
  foreach part {ones_a ones_b zeros_a zeros_b} gate {OR OR AND AND} {
    set inputs [set $part]
    set master [dict get {OR {2 OR2x2 4 OR4x1} AND {3 AND3x1 4 AND4x1}} $gate [llength $inputs]]
    set connections {}
    foreach pin {A B C D} net $inputs {
      if {$net ne ""} {
        lappend connections $pin $net
      }
    }
    add_cell ${master}_ASAP7_75t_$::logic_flavour eco_${short}_$part near [list {*}$connections Y [dict get $nets $part]]
  }
  add_cell NOR2x1_ASAP7_75t_$::logic_flavour eco_${short}_ones near \
    [list A [dict get $nets ones_a] B [dict get $nets ones_b] Y [dict get $nets ones]]
  add_cell AND3x1_ASAP7_75t_$::logic_flavour eco_$short near \
    [list A [dict get $nets ones] B [dict get $nets zeros_a] C [dict get $nets zeros_b] Y $result]
  return $result
}

# Decode a write of CONTROL (0x2C), the last byte of a taken write packet
set control_write [decode $registers.control_write [list $frame_in_n $taken_n $write_n $index_n(2)] \
  [list $index_n(0) $address_n(5) $address_n(3) $address_n(2)] [list $index_n(1) $address_n(7) $address_n(6)] \
  [list $address_n(4) $address_n(1) $address_n(0)]]

# Add the CONTROL register: cleared by the ring reset, loaded from write bit 0
set disable_d [new_net $registers.dedup_disable_d]
set disable_n [new_net $registers.dedup_disable_n]
set disable_mux [new_net $registers.dedup_disable_next]
set control_write_n [new_net $registers.control_write_n]
set control [add_cell $flop "$registers.dedup_disable\$_DFFE_PP_" $node_point [list D $disable_d QN $disable_n]]
add_cell INVx1_ASAP7_75t_$logic_flavour eco_control_write_n near [list A $control_write Y $control_write_n]
add_cell AOI22x1_ASAP7_75t_$logic_flavour eco_dedup_disable_next $node_point \
  [list A1 $control_write A2 $word8_n B1 $control_write_n B2 $disable_n Y $disable_mux]
add_cell AND2x2_ASAP7_75t_$logic_flavour eco_dedup_disable_d $node_point \
  [list A $ring_running B $disable_mux Y $disable_d]

# Ask for a configuration transfer on a CONTROL write
set pending [register $registers.config_pending]
set pending_d [new_net $registers.config_pending_d]
set pending_old [pin_of $pending D]
move_pin [pin $pending D] $pending_d
add_cell OR2x2_ASAP7_75t_$logic_flavour eco_config_pending near [list A $pending_old B $control_write Y $pending_d]

# Return CONTROL on a read of 0x2C, when the node loads the read word
set read_bit [decode $registers.control_read [list $frame_in_n $index_n(0) $data_n(5) $data_n(3)] \
  [list $data_n(2) $disable_n] [list $index_n(2) $index_n(1) $data_n(7) $data_n(6)] [list $data_n(4) $data_n(1) $data_n(0)]]
set word0 [register "$node.packet_word\[0\]"]
set word0_d [new_net $node.packet_word_0_d]
set word0_old [pin_of $word0 D]
move_pin [pin $word0 D] $word0_d
add_cell OR2x2_ASAP7_75t_$logic_flavour eco_control_read_word near [list A $word0_old B $read_bit Y $word0_d]

# Hold the bit with the rest of the configuration
set epoch_hold [register "$registers.hold_reset_epoch\[0\]"]
set hold_d [new_net $registers.hold_dedup_disable_d]
set hold_n [new_net $registers.hold_dedup_disable_n]
set hold_point [centre [list $epoch_hold]]
add_cell INVx1_ASAP7_75t_$logic_flavour eco_hold_dedup_disable_d $hold_point [list A $disable_n Y $hold_d]
set hold [add_cell $flop "$registers.hold_dedup_disable\$_DFF_P_" $hold_point [list D $hold_d QN $hold_n]]

# Take the bit into the engine with the rest of the configuration
set epoch_cfg [register "u_ring.u_main.cfg_reset_epoch\[0\]"]
set cfg_point [centre [list $epoch_cfg]]
set cfg_d [new_net u_ring.u_main.cfg_dedup_disable_d]
set cfg_n [new_net u_ring.u_main.cfg_dedup_disable_n]
set engine_bit [new_net u_table.dedup_disable]
add_cell INVx1_ASAP7_75t_$logic_flavour eco_cfg_dedup_disable_d $cfg_point [list A $hold_n Y $cfg_d]
set cfg [add_cell $flop "u_ring.u_main.cfg_dedup_disable\$_DFF_P_" $cfg_point [list D $cfg_d QN $cfg_n]]
add_cell INVx2_ASAP7_75t_$logic_flavour eco_dedup_disable $cfg_point [list A $cfg_n Y $engine_bit]

# Find the gate that computes a bank's hit, back from the D pin of hit_q through buffers and inverters
# Synthesis computes the hit or its complement, so the inversions on the way are returned with the gate's pin.
proc hit_driver {bank} {
  set net [pin_of [register "u_table.g_bank\[$bank\].hit_q"] D]
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "bank $bank: the hit net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [pin_of [$driver getInst] A]
    } elseif {[regexp {^INV} $master]} {
      set net [pin_of [$driver getInst] A]
      incr inversions
    } else {
      return [list $driver [expr {$inversions % 2}]]
    }
  }
  error "bank $bank: no gate found behind hit_q"
}

# Gate each bank's hit with its own registered copy of the bit
# A complemented hit takes the bit itself through an OR, the hit an AND with the flop's complement output.
set bank_flops {}
foreach bank {0 1 2 3 4 5 6 7} {
  lassign [hit_driver $bank] driver inverted
  set gate [$driver getInst]
  set hit [$driver getNet]
  set ends [list $gate]
  foreach iterm [$hit getITerms] {
    lappend ends [$iterm getInst]
  }
  set point [centre $ends]
  puts "bank $bank: hit [$hit getName] from [$gate getName] ([[$gate getMaster] getName]), inverted $inverted"
  set found [new_net "u_table.g_bank\[$bank\].found"]
  set enable [new_net "u_table.g_bank\[$bank\].dedup_disable_q_n"]
  set copy [add_cell $flop "u_table.g_bank\[$bank\].dedup_disable_q\$_DFF_P_" $point [list D $engine_bit QN $enable]]
  move_pin $driver $found
  if {$inverted} {
    set bit [new_net "u_table.g_bank\[$bank\].dedup_disable_q"]
    add_cell INVx1_ASAP7_75t_$logic_flavour "eco_disable_$bank" $point [list A $enable Y $bit]
    add_cell $::env(ECO_HIT_OR) "eco_hit_$bank" $point [list A $found B $bit Y $hit]
  } else {
    add_cell $::env(ECO_HIT_AND) "eco_hit_$bank" $point [list A $found B $enable Y $hit]
  }
  lappend bank_flops $copy
}
puts "cells added before repair: [llength $added]"

# Hang each new flop on the nearest leaf of its clock, or on the gate of the registers it joins
proc nearest_clock {inst pattern} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e12
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no clock net $pattern near [$inst getName]"
  }
  return $best
}

# The synthesized netlist has no tree, so there the flops take the clock ports' nets
if {$netlist_only} {
  [pin $control CLK] connect [$block findNet ring_clk]
} else {
  [pin $control CLK] connect [nearest_clock $control clknet_leaf_*_ring_clk]
}
[pin $hold CLK] connect [pin_of $epoch_hold CLK]
[pin $cfg CLK] connect [pin_of $epoch_cfg CLK]
foreach copy $bank_flops {
  if {$netlist_only} {
    [pin $copy CLK] connect [$block findNet clk]
  } else {
    [pin $copy CLK] connect [nearest_clock $copy clknet_leaf_*_clk]
  }
}
foreach cell [list $control $hold $cfg {*}$bank_flops] {
  puts "[$cell getName] clocked by [[pin_of $cell CLK] getName]"
}

# Write the synthesized netlist with the change, which needs no more
if {$netlist_only} {
  write_verilog $::env(ECO_NETLIST_OUT)
  puts "cells added: [llength $added]"
  exit
}

# Trace the scan chains from their inputs, through repair's buffers
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[set next [next_flop $net]] ne ""} {
    dict set chain_of [$next getName] $chain
    incr length
    set net [pin_of $next QN]
  }
  dict set chain_length $chain $length
}
puts "scan chain lengths: [dict values $chain_length]"

# Find the chain flop nearest to a point, among some chains
proc nearest_link {point chains} {
  lassign $point x y
  set best NULL
  set best_distance 1e12
  dict for {name chain} $::chain_of {
    if {$chain ni $chains} {
      continue
    }
    set inst [$::block findInst $name]
    lassign [$inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Put a new flop into a chain ahead of one of its flops, with the scan enable of the flop nearest to it
proc stitch {flop next distance} {
  set chain [dict get $::chain_of [$next getName]]
  set domain [expr {$chain == $::ring_chain ? [list $chain] : $::main_chains}]
  lassign [nearest_link [$flop getLocation] $domain] near
  [pin $flop SI] connect [pin_of $next SI]
  [pin $flop SE] connect [pin_of $near SE]
  move_pin [pin $next SI] [pin_of $flop QN]
  dict incr ::chain_length $chain
  puts "[$flop getName] joins chain $chain ahead of [$next getName], [expr {$distance / 1000.0}] um away"
}

# Put the ring flops into the ring's chain
set ring_chain [expr {$::env(SCAN_CHAINS) - 1}]
set main_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend main_chains $chain
}
foreach flop [list $control $hold] {
  stitch $flop {*}[nearest_link [$flop getLocation] [list $ring_chain]]
}

# Keep the main chains within one flop of each other, so each new flop takes one of the short chains, the closest
# pairs first
set shortest [tcl::mathfunc::min {*}[lrange [dict values $chain_length] 0 end-1]]
set short {}
dict for {chain length} $chain_length {
  if {$chain != $ring_chain && $length == $shortest} {
    lappend short $chain
  }
}
set pairs {}
foreach flop [list $cfg {*}$bank_flops] {
  foreach chain $short {
    lassign [nearest_link [$flop getLocation] [list $chain]] next distance
    lappend pairs [list $distance $flop $next]
  }
}
set placed_flops {}
set used_chains {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop next
  set chain [dict get $chain_of [$next getName]]
  if {$flop in $placed_flops || $chain in $used_chains} {
    continue
  }
  stitch $flop $next $distance
  lappend placed_flops $flop
  lappend used_chains $chain
}
if {[llength $placed_flops] != [llength $bank_flops] + 1} {
  error "only [llength $placed_flops] new flops found a short chain"
}
puts "scan chain lengths after: [dict values $chain_length]"

# Read the ECO's own constraints again, now that the registers they name exist
read_sdc $::env(ECO_CONSTRAINTS)

# Lock the cells of release 1.1, so that legalizing moves only the new ones
foreach {inst location status} $old_cells {
  $inst setPlacementStatus LOCKED
}

# Repair slew and hold only on the nets that the change made or reached, and keep every other net and every cell
# of release 1.1 as it is
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
foreach {inst location status} $old_cells {
  lappend old_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
set created_names [dict create]
foreach net [concat $created_nets $touched $tapped] {
  dict set created_names [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $created_names [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -max_wire_length 150
repair_hold $::env(ECO_HOLD_MARGIN)

# Place the new cells in the free sites next to them
detailed_placement
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose

# Route the changed nets, with no report left from an earlier run
file delete $report_dir/eco_route_drc.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Stop on router violations and wiring faults that signoff/pending does not list
check_routing $report_dir/eco_route_drc.rpt $eco_dir/13_final.failed.odb

# Give the old cells and nets back their status, and count any cell that moved
set moved 0
foreach {inst location status} $old_cells touch $old_touch {
  $inst setPlacementStatus $status
  $inst setDoNotTouch $touch
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
puts "cells of release 1.1 moved: $moved"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Extract the result and count the new cells
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/final.spef
set old_names [dict create]
foreach {inst location status} $old_cells {
  dict set old_names [$inst getName] 1
}
set count 0
set list [open $report_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    puts $list [$inst getName]
    incr count
  }
}
close $list
puts "cells added: $count"
puts "ECO run time: [expr {[clock seconds] - $start_seconds}] s"

write_db $eco_dir/13_final.odb
write_def $eco_dir/13_final.def
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
