# kudu_dde layout procedures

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

# Find the register behind a port, through buffers, hold cells and inverters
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
      if {[regexp {^(BUF|INV|HB)} $master]} {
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

# Order flops {inst x y} as a serpentine through bands of rows, south to north
proc serpentine {flops band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set east 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$east} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }
  return $order
}

# Net on a pin, made if the pin is free
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Find the buffer that drives a scan output from its tie cell
proc output_buffer {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port has no output buffer"
}

# Tell whether a cell drives nothing
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
    }
  }
  return 0
}

# Remove buffers and tie cells that drive nothing, and their idle nets
proc remove_idle_cells {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|TIELO|TIEHI)} $master] || ![drives_nothing $inst]} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Find the scan flop that a net reaches through repair's buffers
proc next_flop {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] > 1} {
    error "[[$net getName]] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}
