# kudu_dde one-corner timing set-up

set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/kudu_dde.$mode.sdc

# Read the libraries of the corner, macros last
set corner_libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libraries) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Load a stage with the mode's constraints and propagated clocks, and return where its parasitics come from
# Extracted SPEF is read when the file named by TIMING_SPEF exists, else wires are estimated from global routes or
# from placement.
proc load_timing_stage {name} {
  read_db $::build_dir/$name.odb
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
  if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
    return "extracted ([file tail $spef])"
  }

  # Read the constraints once for the clock nets, then again for port budgets from the estimated tree
  set ::clock_tree_built 0
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  set source placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set source global_routing
      break
    }
  }
  estimate_parasitics -$source
  set ::clock_tree_built 1
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -$source
  return "estimated from [string map {_ { }} $source]"
}

# Clock arrival at a pin, midway between early and late, on the rising edge
proc midway_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
