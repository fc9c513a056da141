# kudu_dde global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan

# Give each tie pin its own tie cell
repair_tie_fanout -separation 0 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 0 [join $::env(TIEHI_CELL_AND_PORT) /]

# Set routing layers for the wire estimates
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold each port register at its pin while the rest is placed
# Port budgets count from the pins, so the registers stay at the edge and internal paths carry the flight instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set register [port_register $net [expr {[$bterm getIoType] eq "INPUT"}]]
  if {$register eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$register getMaster] getWidth]
  if {[$pin yMin] == [[$block getDieArea] yMin]} {
    $register setLocation [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] [$core yMin]
  } else {
    $register setLocation [$core xMin] [$pin yMin]
  }
  $register setPlacementStatus LOCKED
  lappend port_registers $register
}
puts "port registers held at their pins: [llength $port_registers]"

# Keep the ring node in the corner left free at the west end of the table row
set table_bottom [$core yMax]
set table_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_table* [$inst getName]]} {
    set table_bottom [expr {min($table_bottom, [[$inst getBBox] yMin])}]
    set table_left [expr {min($table_left, [[$inst getBBox] xMin])}]
  }
}
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$table_bottom - $halo}] [expr {$table_left - $halo}] [$core yMax]
set group [odb::dbGroup_create $region ring_node]
set ring_registers [all_registers -clock ring_clk -cells]
foreach cell $ring_registers {
  $group addInst [$block findInst [get_full_name $cell]]
}
puts [format "ring node: %d registers in %.1f x %.1f um" [llength $ring_registers] \
  [ord::dbu_to_microns [expr {$table_left - $halo - [$core xMin]}]] \
  [ord::dbu_to_microns [expr {[$core yMax] - $table_bottom + $halo}]]]

# Place the cells, timing driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Release the port registers and legalize
foreach register $port_registers {
  $register setPlacementStatus PLACED
}
detailed_placement

# Report timing with wires estimated from placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_place
