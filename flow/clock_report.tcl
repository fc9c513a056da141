# kudu_dde clock report

source [file join [file dirname [info script]] one_corner.tcl]
source [file join [file dirname [info script]] procs.tcl]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set stage $::env(TIMING_STAGE)
set parasitics [load_timing_stage $stage]
set block [ord::get_db_block]
set lines {}
lappend lines "clock report of $stage, $corner corner, $mode mode, parasitics $parasitics"
lappend lines "arrivals in ps at register clock pins, rising edge, midway between early and late"

# List the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}

# Measure insertion delay at the registers of each clock
# Macros are left out, as the sign-off leaves them out of the mean arrival.
set arrival {}
lappend lines ""
lappend lines [format "%-10s %9s %8s %8s %8s %8s" clock registers min mean max spread]
foreach clock {clk ring_clk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $macros $name]} {
      continue
    }
    set time [midway_arrival $pin]
    dict set arrival $name $time
    dict set clock_of $name $clock
    lappend times $time
  }
  if {![llength $times]} {
    error "no register is clocked by $clock"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set mean_of $clock [mean $times]
  dict set latest_of $clock $high
  lappend lines [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low [dict get $mean_of $clock] \
    $high [expr {$high - $low}]]
}

# Find the register behind each data port, the reset synchronizers' first stages and the scan chains' last flops
# The scan outputs have budgets in the functional mode too, so the last flop of each chain is a port register of its
# clock there. The groups on clk make up all its port registers.
set groups {ingress_t ingress egress_t egress descriptor_t descriptor verify_t verify ring_in_ ring ring_out_ ring
  rst_n reset ring_rst_n ring scan_out scan}
set members {}
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set group ""
  foreach {prefix name} $groups {
    if {[string match $prefix* [$bterm getName]]} {
      set group $name
    }
  }
  if {$group eq ""} {
    continue
  }
  set register [port_register $net [expr {[$bterm getIoType] eq "INPUT"}]]
  if {$register eq "NULL"} {
    dict lappend bare $group [$bterm getName]
    continue
  }
  set name [string map {\\ {}} [$register getName]]
  if {$group eq "scan" && [dict exists $clock_of $name] && [dict get $clock_of $name] eq "ring_clk"} {
    set group ring
  }
  dict set members $group $name 1
  if {$group ne "ring"} {
    dict set members "all on clk" $name 1
  }
}

# Compare each group of port registers with the mean arrival of its clock
lappend lines ""
lappend lines [format "%-11s %-8s %9s %8s %8s %8s %8s %12s %12s" "port group" clock registers min mean max spread \
  "mean offset" "worst offset"]
foreach group {ingress egress descriptor verify reset scan ring "all on clk"} {
  set clock [expr {$group eq "ring" ? "ring_clk" : "clk"}]
  set clock_mean [dict get $mean_of $clock]
  set times {}
  foreach name [dict keys [dict get $members $group]] {
    if {![dict exists $arrival $name]} {
      error "port register $name has no arrival from $clock"
    }
    lappend times [dict get $arrival $name]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set group_mean [mean $times]
  set worst [expr {max(abs($low - $clock_mean), abs($high - $clock_mean))}]
  lappend lines [format "%-11s %-8s %9d %8.1f %8.1f %8.1f %8.1f %+12.1f %12.1f" $group $clock [llength $times] $low \
    $group_mean $high [expr {$high - $low}] [expr {$group_mean - $clock_mean}] $worst]
}
set unregistered [lmap {group names} $bare {format "%s %d (%s)" $group [llength $names] [lindex $names 0]}]
lappend lines "ports that reach no register through buffers alone: [join $unregistered {, }]"

# Sort the clock network's cells by role, from their library cells
proc clock_role {master} {
  if {![dict exists $::roles $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} {
      dict set ::roles $master other
    } elseif {[get_property $cell is_clock_gate]} {
      dict set ::roles $master gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set ::roles $master buffer
    } else {
      dict set ::roles $master other
    }
  }
  dict get $::roles $master
}
set roles {}

# Walk back from a clock net through buffers and inverters to a clock gate or a port
# A cell of any other kind on the way is an error, since the register could then be neither counted nor left out.
proc clock_source {net} {
  set start $net
  set path {}
  while {![dict exists $::sources $net]} {
    lappend path $net
    if {[llength [$net getBTerms]]} {
      set found port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set role [clock_role [[$inst getMaster] getName]]
    if {$role eq "gate"} {
      set found gate
      break
    }
    if {$role ne "buffer"} {
      error "clock net [$start getName] passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  if {![info exists found]} {
    set found [dict get $::sources $net]
  }
  foreach step $path {
    dict set ::sources $step $found
  }
  return $found
}
set sources {}

# Count the registers behind a clock gate in each unit
# A unit is a top-level instance of kudu_dde, named by the hierarchy up to its first u_ level. Macros are left out.
set units {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $macros $name]} {
    continue
  }
  set unit top
  set prefix {}
  foreach level [split $name .] {
    lappend prefix $level
    if {[string match u_* $level]} {
      set unit [join $prefix .]
      break
    }
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict incr units $unit
  dict incr units "$unit gated" [expr {[clock_source [$iterm getNet]] eq "gate"}]
}
lappend lines ""
lappend lines "clock gating: registers whose clock passes a clock gate, by top-level instance"
lappend lines [format "%-22s %9s %9s %8s" unit registers gated share]
set total 0
set total_gated 0
foreach unit [lsort -dictionary [dict keys $units]] {
  if {[string match "* gated" $unit]} {
    continue
  }
  set count [dict get $units $unit]
  set gated [dict get $units "$unit gated"]
  incr total $count
  incr total_gated $gated
  lappend lines [format "%-22s %9d %9d %7.1f%%" $unit $count $gated [expr {100.0 * $gated / $count}]]
}
lappend lines [format "%-22s %9d %9d %7.1f%%" total $total $total_gated [expr {100.0 * $total_gated / $total}]]

# Compare each SRAM clock pin with the registers that launch into it and capture from it
# A positive lead means the SRAM is clocked before its launching registers, which is what covers its hold.
lappend lines ""
lappend lines "lead and lag: mean arrival at the launching and capturing registers, less the SRAM clock pin's"
lappend lines [format "%-31s %8s %10s %9s %8s %7s %10s %7s" macro clock launching earliest mean lead capturing lag]
set leads {}
foreach name [lsort [dict keys $macros]] {
  set cell [get_cells [[dict get $macros $name] getName]]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock_time [tcl::mathfunc::min {*}[lmap pin $clock_pins {midway_arrival $pin}]]

  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set source [get_full_name [get_property $pin instance]]
    if {[dict exists $arrival $source]} {
      dict set launch $source [dict get $arrival $source]
    }
  }
  set capture {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set sink [get_full_name [get_property $pin instance]]
    if {[dict exists $arrival $sink]} {
      dict set capture $sink [dict get $arrival $sink]
    }
  }
  if {![dict size $launch] || ![dict size $capture]} {
    error "$name has [dict size $launch] launching and [dict size $capture] capturing registers"
  }

  set launch_times [dict values $launch]
  set lead [expr {[mean $launch_times] - $clock_time}]
  lappend leads $lead
  lappend lines [format "%-31s %8.1f %10d %9.1f %8.1f %+7.1f %10d %+7.1f" [regsub {\.u_(sram|rf)\.u_macro$} $name {}] \
    $clock_time [llength $launch_times] [tcl::mathfunc::min {*}$launch_times] [mean $launch_times] $lead \
    [dict size $capture] [expr {[mean [dict values $capture]] - $clock_time}]]
}
lappend lines [format "SRAM lead over %d macros: least %.1f, mean %.1f, most %.1f ps" [llength $leads] \
  [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]

# Hold the latest clk register to the insertion limit at the slow corner
if {$corner eq "slow"} {
  set latest [dict get $latest_of clk]
  lappend lines "" [format "clk insertion at the latest register: %.1f ps, limit %s ps" $latest $::env(CLOCK_INSERTION_LIMIT)]
}

# Write the table
file mkdir $build_dir/reports
set report [open $build_dir/reports/clock_${mode}_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$corner eq "slow" && $latest > $::env(CLOCK_INSERTION_LIMIT)} {
  error [format "clk insertion of %.1f ps at the latest register is over the limit of %s ps" $latest $::env(CLOCK_INSERTION_LIMIT)]
}
