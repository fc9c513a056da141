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

# Width and height of the placement site in microns
proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return [list [ord::dbu_to_microns [$site getWidth]] [ord::dbu_to_microns [$site getHeight]]]
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

# Find the register behind a port, through buffers and inverters
proc port_register {net input} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net $next
  }
  return NULL
}
