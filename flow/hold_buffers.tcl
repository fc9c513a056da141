# kudu_dde hold buffers by path class

set build_dir $::env(BUILD_DIR)
set stage $::env(TIMING_STAGE)
set corner_libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $::env(CORNER)]
foreach lib [concat $::env($corner_libraries) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Load the design with the functional clocks
# The classes are structural, so the test controls are released to let the scan paths show in the fan-out.
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_mode scan_en}]
set block [ord::get_db_block]
puts "hold buffers of $stage.odb"

# Find the hold buffers
# Hold repair names every buffer it inserts hold followed by a number, in each stage that repairs hold.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers]} {
  error "no hold buffer found in $stage.odb"
}
puts "found [llength $buffers] hold buffers"

# Note the clock of every register and macro
set domain {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [get_full_name $cell] $clock
  }
}
set clock_ports [get_ports {clk ring_clk}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

# Describe the far ends of a buffer's paths
# Each end is a kind (port, scan input, macro or register), with the port's name or the register's clock.
proc far_ends {pins} {
  set ends {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set name [get_full_name $pin]
      dict set ends [list port [regsub {\[[0-9]+\]$} $name {}]] 1
      continue
    }
    set inst [get_full_name [get_property $pin instance]]
    set clock [expr {[dict exists $::domain $inst] ? [dict get $::domain $inst] : "none"}]
    if {[get_name [get_property $pin liberty_port]] in {SI SE}} {
      dict set ends [list scan $clock] 1
    } elseif {[dict exists $::macros $inst]} {
      dict set ends [list macro $clock] 1
    } else {
      dict set ends [list register $clock] 1
    }
  }
  dict keys $ends
}

# Class a buffer by the start points in its fan-in and the endpoints in its fan-out, first rule that holds
#   scan shift: every endpoint is a scan input or scan enable, or a scan_out port
#   input ports: a start point is a data input port
#   SRAM inputs: an endpoint is a macro input
#   crossings: the start and end registers are on different clocks
#   register to register inside clk: every start and end is a register, scan input or macro on clk
#   other: the rest, such as output ports and paths inside ring_clk
proc classify {starts ends} {
  set ::input_ports {}
  set scan_only [expr {[llength $ends] > 0}]
  foreach end $ends {
    if {!([lindex $end 0] eq "scan" || $end eq {port scan_out})} {
      set scan_only 0
    }
  }
  if {$scan_only} {
    return "scan shift"
  }
  foreach start $starts {
    if {[lindex $start 0] eq "port" && [lindex $start 1] ni {clk ring_clk scan_in scan_en scan_mode}} {
      lappend ::input_ports [lindex $start 1]
    }
  }
  if {[llength $::input_ports]} {
    return "input ports"
  }
  foreach end $ends {
    if {[lindex $end 0] eq "macro"} {
      return "SRAM inputs"
    }
  }
  set clocks {}
  foreach end [concat $starts $ends] {
    if {[lindex $end 0] in {register macro scan}} {
      dict set clocks [lindex $end 1] 1
    }
  }
  if {[dict exists $clocks clk] && [dict exists $clocks ring_clk]} {
    return "crossings"
  }
  set inside 1
  foreach end [concat $starts $ends] {
    if {!([lindex $end 0] in {register macro scan} && [lindex $end 1] eq "clk")} {
      set inside 0
    }
  }
  if {$inside && [llength $starts] && [llength $ends]} {
    return "register to register inside clk"
  }
  return other
}

# Class every buffer
set classes {"input ports" "SRAM inputs" "scan shift" "register to register inside clk" crossings other}
set counts {}
foreach class $classes {
  dict set counts $class 0
}
set examples {}
set by_port {}
set done 0
foreach name $buffers {
  set cell [get_cells $name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set starts [far_ends [get_fanin -to $input -startpoints_only -flat]]
  set ends [far_ends [get_fanout -from $output -endpoints_only -flat]]
  set class [classify $starts $ends]
  dict incr counts $class
  foreach port $input_ports {
    dict incr by_port $port
  }
  if {![dict exists $examples $class]} {
    dict set examples $class "$name: from [join $starts {, }] to [join $ends {, }]"
  }
  incr done
  if {$done % 1000 == 0} {
    puts "classed $done of [llength $buffers]"
  }
}

# Write the table
set lines [list "hold buffers of $stage.odb by the class of path they serve" ""]
lappend lines [format "%-32s %8s %7s" class buffers share]
foreach class $classes {
  set count [dict get $counts $class]
  lappend lines [format "%-32s %8d %6.1f%%" $class $count [expr {100.0 * $count / [llength $buffers]}]]
}
lappend lines [format "%-32s %8d %6.1f%%" total [llength $buffers] 100.0]
lappend lines "" "input ports class by port, a buffer counted under each port in its fan-in:"
foreach port [lsort [dict keys $by_port]] {
  lappend lines [format "  %-30s %8d" $port [dict get $by_port $port]]
}
lappend lines "" "an example of each class:"
foreach class $classes {
  if {[dict exists $examples $class]} {
    lappend lines "  $class: [dict get $examples $class]"
  }
}
lappend lines "" "limits: $::env(HOLD_BUFFER_LIMIT) in all, $::env(HOLD_BUFFER_CLOCK_LIMIT) register to register inside clk"
file mkdir $build_dir/reports
set report [open $build_dir/reports/hold_buffers.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Hold the counts to their limits
set inside [dict get $counts "register to register inside clk"]
if {[llength $buffers] > $::env(HOLD_BUFFER_LIMIT) || $inside > $::env(HOLD_BUFFER_CLOCK_LIMIT)} {
  error "[llength $buffers] hold buffers, $inside of them register to register inside clk, are over the limits"
}
