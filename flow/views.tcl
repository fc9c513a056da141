# kudu_dde hand-off views

set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# Read the libraries of one corner, macros last
# Each corner's model is written in a session of its own, because with several corners loaded the fast model
# takes slow clock-to-output delays.
set corner_libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libraries) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Load the routed design with its extracted parasitics
read_db $build_dir/13_final.odb
read_spef $build_dir/final.spef

# Read the functional constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, which the parent adds again.
set sdc [open $::env(FUNC_SDC)]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set copy [open $views/func_without_drivers.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $views/func_without_drivers.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name kudu_dde_$corner $views/kudu_dde_$corner.lib
puts "timing model: $views/kudu_dde_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/kudu_dde.lef
  puts "abstract: $views/kudu_dde.lef"
}
