# kudu_dde taps and power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pins

# Place taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add a strap pair set from the settings
proc add_straps {grid setting} {
  lassign $::env(PDN_${setting}_STRAPS) width spacing pitch offset
  set layer [lindex [split $setting _] end]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Build the core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  add_straps core $layer
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules, so these use a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to dense M5 straps over them
# With only the core's M5 straps, a register file met one strap pair and read the worst static drop of the die.
# The core's straps stop at this grid's halo. At the rows' halo, the VDD straps stopped short of the rail of the row
# that touches a macro row, which was then fed along its M1 and M2 rails from up to 22 um away, and the clock
# buffers on it read the worst drop of the die; a smaller halo carries the straps onto that rail.
lassign $::env(MACRO_GRID_HALO) halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} -orient {R0 MY} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_straps macros MACRO_M5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every shape of the grid is connected
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
