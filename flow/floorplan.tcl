# kudu_dde floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the technology and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $build_dir/synth/kudu_dde.v
link_design kudu_dde
read_sdc $::env(FUNC_SDC)

# Add up macro and cell area
set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "macro area %.0f um2, netlist cell area %.0f um2, planned cell area %.0f um2" \
  $macro_area $cell_area $::env(CELL_AREA_ESTIMATE)]

# Size the core from the planned cell area, long edge south
lassign [site_size] site_width row_height
set core_area [expr {($macro_area + $::env(CELL_AREA_ESTIMATE)) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
set margin $::env(CORE_MARGIN)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

set core [[ord::get_db_block] getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
puts [format "core %.3f x %.3f um (%d rows of %d sites), %.0f um2" $width $height $rows $sites [expr {$width * $height}]]
puts [format "utilization with the netlist's cells %.1f%%" [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]]

save_stage 1_floorplan
