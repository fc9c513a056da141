# kudu_dde two-corner set-up

set build_dir $::env(BUILD_DIR)
source [file join [file dirname [info script]] procs.tcl]

# Read the slow and fast libraries, macros last in each
# A stage that times one corner alone names it in layout_corners before it sources this file.
if {![info exists layout_corners]} {
  set layout_corners {slow fast}
}
define_corners {*}$layout_corners
foreach corner $layout_corners {
  set corner_libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach lib [concat $::env($corner_libraries) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

# Save a stage as a database and as DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $name"
}

# Load a stage, with port budgets from the tree once it is built and clock wires on the tree's layer
# With no constraints named, the caller reads them later.
proc load_stage {name {tree_built 1} {sdc ""}} {
  read_db $::build_dir/$name.odb
  set ::clock_tree_built $tree_built
  if {$sdc ne "none"} {
    read_sdc [expr {$sdc eq "" ? $::env(FUNC_SDC) : $sdc}]
  }
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use $::env(CLOCK_GATE_DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Time a routed stage on extracted parasitics, with the constraints read after extraction
# The port budgets count from the register at the mean clock arrival, which the timer picks when it reads the
# constraints. Read before the wires, it picks one by the tree's cells alone, up to 20 ps earlier than the one that the
# sign-off picks on extracted wires; read after an extraction kept in the session, it reads hold that the SPEF of the
# same wires does not show. So the parasitics go through a SPEF of the stage's name.
proc time_extracted {name sdc} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Check a repaired routed stage, stop on router violations and wiring faults that signoff/pending does not list, and
# extract the wires again for the stage's last reports
# A stopped stage writes its database as NAME.failed.odb.
proc check_routed_stage {name report} {
  check_placement -verbose
  check_antennas -report_file $::build_dir/reports/antenna_$report.rpt
  set drc_report $::build_dir/reports/${report}_drc.rpt
  file delete $drc_report
  report_route_violations $drc_report
  check_routing $drc_report $::build_dir/$name.failed.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# Repair hold with the hold cells allowed
# The dont-use list bars them with every other xp size. They are freed for hold repair only, so that no setup repair
# picks them.
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_CELLS)
}
