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

# Count the violations in a report of the router, one type, sources and box each
# A missing report, or a line of another form, stops the stage, so that a report that was not read never counts as
# clean. The router writes an empty report when no violation is left.
proc router_violations {report} {
  if {![file isfile $report]} {
    error "router DRC report $report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  set boxes 0
  foreach line [split $text \n] {
    if {[regexp {^violation type: \S} $line]} {
      incr count
    } elseif {[regexp {^\tbbox = .* on Layer \S+$} $line]} {
      incr boxes
    } elseif {![regexp {^\tsrcs: |^\s*$} $line]} {
      error "router DRC report $report: line not understood: $line"
    }
  }
  if {$boxes != $count} {
    error "router DRC report $report: $count violations with $boxes boxes"
  }
  return $count
}

# Tell whether signoff/pending lists a miss under its key, as the make checks do
proc listed_miss {key} {
  if {![file isfile signoff/pending]} {
    return 0
  }
  set file [open signoff/pending]
  set text [read $file]
  close $file
  return [regexp -line "^$key " $text]
}

# Stop a routed stage on router violations (router_drc) or wiring faults (wiring) that signoff/pending does not list
# The database then goes to the file given, if any, for diagnosis, and never under the stage's own name.
proc check_routing {drc_report failed_db} {
  if {$failed_db ne ""} {
    file delete $failed_db
  }
  set counts [dict create router_drc [router_violations $drc_report] wiring [wiring_faults]]
  puts "router DRC count: [dict get $counts router_drc]"
  puts "wiring faults: [dict get $counts wiring]"
  set misses {}
  dict for {key count} $counts {
    if {![string is integer -strict $count]} {
      error "$key check gave no count: $count"
    }
    if {$count == 0} {
      continue
    }
    if {[listed_miss $key]} {
      puts "$key: $count, a miss listed in signoff/pending"
    } else {
      lappend misses "$key $count"
    }
  }
  if {![llength $misses]} {
    return
  }
  if {$failed_db ne ""} {
    write_db $failed_db
  }
  error "routing check failed, not listed in signoff/pending: [join $misses {, }]"
}
