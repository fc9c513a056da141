# kudu_dde macro placement

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign [site_size] site_width row_height

# Find the macros by their place in the hierarchy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_buffer.*g_bank\[(\d+)\]\.g_slice\[(\d+)\]} $name -> bank slice]} {
    set buffer_macro($slice,$bank) $inst
  } elseif {[regexp {u_table.*g_bank\[(\d+)\]\.g_half\[(\d+)\]} $name -> bank half]} {
    set table_macro($bank,$half) $inst
  } elseif {[regexp {u_order.*g_half\[(\d+)\]} $name -> half]} {
    set queue_macro($half) $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[array size buffer_macro] != 16 || [array size table_macro] != 16 || [array size queue_macro] != 2} {
  error "expected 16 buffer, 16 table and 2 queue macros"
}

# Round a position down to the site and row grid
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Place a pair that faces across its channel
# The left macro is mirrored so that its pins, which sit on one long side, face the right macro's pins.
set channel $::env(MACRO_CHANNEL)
proc place_pair {left right x y} {
  set width [ord::dbu_to_microns [[$left getMaster] getWidth]]
  set span [expr {ceil((2 * $width + $::channel) / $::site_width - 1e-6) * $::site_width}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $span - $width}] $y] -orientation R0
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}

# Place the buffer row above the south band
# Slice group m holds bits 128m to 128m+127 of all four banks, banks 0 and 1 in one pair and banks 2 and 3 in the next.
set ram_width [ord::dbu_to_microns [[$buffer_macro(0,0) getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[$buffer_macro(0,0) getMaster] getHeight]]
set pair_width [expr {ceil((2 * $ram_width + $channel) / $site_width - 1e-6) * $site_width}]
set buffer_y [expr {$core_bottom + [snap $::env(SOUTH_BAND_HEIGHT) $row_height]}]
for {set slice 0} {$slice < 4} {incr slice} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$core_left + (2 * $slice + $pair) * $pair_width}]
    place_pair $buffer_macro($slice,[expr {2 * $pair}]) $buffer_macro($slice,[expr {2 * $pair + 1}]) $x $buffer_y
  }
}
puts [format "buffer row: x %.2f to %.2f, y %.2f to %.2f" $core_left [expr {$core_left + 8 * $pair_width}] \
  $buffer_y [expr {$buffer_y + $ram_height}]]

# Place the commit queue at the east end of the buffer row
set rf_width [ord::dbu_to_microns [[$queue_macro(0) getMaster] getWidth]]
set rf_span [expr {ceil((2 * $rf_width + $channel) / $site_width - 1e-6) * $site_width}]
set rf_x [expr {$core_right - $rf_span}]
place_pair $queue_macro(0) $queue_macro(1) $rf_x $buffer_y
puts [format "commit queue: x %.2f to %.2f" $rf_x $core_right]

# Place the table row against the north edge, bank 0 at the west end
set table_y [expr {$core_bottom + [snap [expr {$core_top - $core_bottom - $ram_height}] $row_height]}]
set table_left [expr {$core_right - 8 * $pair_width}]
for {set bank 0} {$bank < 8} {incr bank} {
  place_pair $table_macro($bank,0) $table_macro($bank,1) [expr {$table_left + $bank * $pair_width}] $table_y
}
puts [format "table row: x %.2f to %.2f, y %.2f to %.2f" $table_left [expr {$table_left + 8 * $pair_width}] \
  $table_y [expr {$table_y + $ram_height}]]
puts [format "middle band: %.2f um" [expr {$table_y - $buffer_y - $ram_height}]]

# Keep rows clear of the macros
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage 2_macros
