# kudu_dde layout set-up

set build_dir $::env(BUILD_DIR)

# Read the slow libraries, macros last
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Save a stage as a database and as DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $name"
}

# Load the database of an earlier stage with its constraints and wire values
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::env(FUNC_SDC)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

source [file join [file dirname [info script]] procs.tcl]
