# kudu_dde pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Move a position onto the nearest track of a layer
proc on_track {layer position} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [expr {[ord::dbu_to_microns [lindex $tracks 1]] - $first}]
  expr {$first + round(($position - $first) / $pitch) * $pitch}
}

# Tell whether a position lies under a strap pair of a layer, with 0.15 um to spare for track snapping and spacing
proc under_strap {layer position origin} {
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  set phase [expr {fmod($position - $origin - $offset + 0.15 + $pitch, $pitch)}]
  expr {$phase < 2 * $width + $spacing + 0.3}
}

# List the bits of a bus, least significant first
proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# South edge in the fabric port's order, west to east
set south [concat \
  [bits ingress_tdata 512] [bits ingress_tuser 64] ingress_tlast ingress_tvalid ingress_tready \
  [bits egress_tdata 512] [bits egress_tuser 64] egress_tlast egress_tvalid egress_tready \
  [bits descriptor_tdata 128] descriptor_tvalid descriptor_tready \
  [bits verify_tdata 32] verify_tvalid verify_tready]

# Place the south pins centred on the edge, alternating M5 and M7
# A pin that would land under a strap of its layer takes the other one, so that its wire can leave the edge straight.
lassign $::env(IO_PLACER_V) low_layer high_layer
set pitch $::env(SOUTH_PIN_PITCH)
set x [expr {($die_width - ([llength $south] - 1) * $pitch) / 2}]
set index 0
foreach pin $south {
  set layer [expr {$index % 2 ? $high_layer : $low_layer}]
  if {[under_strap $layer $x $core_left]} {
    set layer [expr {$layer eq $low_layer ? $high_layer : $low_layer}]
  }
  place_pin -pin_name $pin -layer $layer -location [list [on_track $layer $x] 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}
puts [format "south edge: %d pins from x %.2f to %.2f" [llength $south] \
  [expr {$x - [llength $south] * $pitch}] [expr {$x - $pitch}]]

# Find the free stretches of the west edge between the macro rows
set buffer_top 0
set table_bottom $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $die_height / 2} {
    set buffer_top [expr {max($buffer_top, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set table_bottom [expr {min($table_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# Place a group of west pins upward from a height, alternating M4 and M6
# An M6 pin that would land under an M6 strap takes M4.
lassign $::env(IO_PLACER_H) west_low west_high
set west_pitch $::env(WEST_PIN_PITCH)
proc place_west {pins y} {
  set index 0
  foreach pin $pins {
    set layer [expr {$index % 2 ? $::west_high : $::west_low}]
    if {$layer eq $::west_high && [under_strap $layer $y $::core_bottom]} {
      set layer $::west_low
    }
    place_pin -pin_name $pin -layer $layer -location [list 0 [on_track $layer $y]] -force_to_die_boundary
    set y [expr {$y + $::west_pitch}]
    incr index
  }
  puts [format "west edge: %s to %s up to y %.2f" [lindex $pins 0] [lindex $pins end] [expr {$y - $::west_pitch}]]
}

# Clock and reset at the south end, next to the port registers
place_west {clk rst_n} [expr {$core_bottom + 8}]

# Scan ports between the macro rows
set scan [concat scan_en scan_mode [bits scan_in 24] [bits scan_out 24]]
place_west $scan [expr {($buffer_top + $table_bottom - ([llength $scan] - 1) * $west_pitch) / 2}]

# Ring ports at the north end, next to the ring node
set ring [concat ring_clk ring_rst_n [bits ring_in_data 8] ring_in_frame [bits ring_out_data 8] ring_out_frame]
place_west $ring [expr {$die_height - 8 - [llength $ring] * $west_pitch}]

save_stage 3_pins
