# kudu_dde setup slack by macro

source [file join [file dirname [info script]] one_corner.tcl]

set stage $::env(TIMING_STAGE)
set database $build_dir/$stage.odb
set date [clock format [clock seconds] -format "%Y-%m-%d %H:%M"]
set run $::env(RUN_NAME)
set commit $::env(RUN_COMMIT)
if {$run eq "" || $commit eq ""} {
  error "the record needs a run name and a commit"
}
puts "bank slack of $database, run $run at commit $commit, $date"
set parasitics [load_timing_stage $stage]
set block [ord::get_db_block]

# Find the worst setup path into and out of each macro
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set into [lindex [find_timing_paths -to $inputs -path_delay max -sort_by_slack -group_path_count 1] 0]
  set from [lindex [find_timing_paths -from $cell -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$into eq "" || $from eq ""} {
    error "$name has no timed path into its inputs or out of its outputs"
  }

  set into_slack [get_property $into slack]
  set from_slack [get_property $from slack]
  set start [get_full_name [get_property $into startpoint]]
  set end [get_full_name [get_property $from endpoint]]
  set other [expr {$into_slack <= $from_slack ? "from $start" : "to $end"}]
  lappend rows [list [regsub {\.u_(sram|rf)\.u_macro$} $name {}] $into_slack $from_slack $other $start $end]
}
set rows [lsort -dictionary -index 0 $rows]

# Group the macros into banks by their place in the hierarchy
# Buffer bank b is u_buffer.g_bank[b] (four slices), table bank t is u_table.g_bank[t] (two halves), and the
# commit queue is the two register files of u_order.
set banks {}
foreach row $rows {
  set macro [lindex $row 0]
  if {[regexp {^u_buffer\.g_bank\[([0-9]+)\]\.g_slice\[[0-9]+\]$} $macro -> index]} {
    set bank "buffer bank $index"
  } elseif {[regexp {^u_table\.g_bank\[([0-9]+)\]\.g_half\[[0-9]+\]$} $macro -> index]} {
    set bank "table bank $index"
  } elseif {[regexp {^u_order\.g_half\[[0-9]+\]$} $macro]} {
    set bank "commit queue"
  } else {
    error "macro $macro belongs to no bank"
  }
  dict lappend banks $bank $row
}
set expected {}
foreach index {0 1 2 3} {
  lappend expected "buffer bank $index" 4
}
foreach index {0 1 2 3 4 5 6 7} {
  lappend expected "table bank $index" 2
}
lappend expected "commit queue" 2
foreach {bank count} $expected {
  set found [expr {[dict exists $banks $bank] ? [llength [dict get $banks $bank]] : 0}]
  if {$found != $count} {
    error "$bank has $found macros, not $count"
  }
}
if {[dict size $banks] != [dict size $expected]} {
  error "found [dict size $banks] banks, not [dict size $expected]"
}

# Take the worst path into and out of each bank
set bank_rows {}
foreach bank [dict keys $expected] {
  set members [dict get $banks $bank]
  set worst_into [lindex [lsort -real -index 1 $members] 0]
  set worst_from [lindex [lsort -real -index 2 $members] 0]
  lappend bank_rows [list $bank [lindex $worst_into 1] [lindex $worst_into 4] [lindex $worst_from 2] \
    [lindex $worst_from 5]]
}

# Lay out a simple reStructuredText table, header first
proc simple_table {cells} {
  set widths {}
  for {set column 0} {$column < [llength [lindex $cells 0]]} {incr column} {
    lappend widths [tcl::mathfunc::max {*}[lmap row $cells {string length [lindex $row $column]}]]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule]
  foreach row $cells {
    lappend text [string trimright [join [lmap value $row width $widths {format %-*s $width $value}] "  "]]
    if {$row eq [lindex $cells 0]} {
      lappend text $rule
    }
  }
  lappend text $rule
}

# Write the bank and macro tables
set title "Setup slack by bank"
set text [list $title [string repeat = [string length $title]] ""]
lappend text "Worst setup slack into and out of each bank of run $run (commit $commit), from ``$stage.odb``,\
  reported on $date at the $corner corner in $mode mode, with parasitics $parasitics. This file is written by\
  ``make bank-slack`` (``flow/bank_slack.tcl``)."
set cells [list [list Bank "Into (ps)" "Start of the worst path in" "Out of (ps)" "End of the worst path out"]]
foreach row $bank_rows {
  lassign $row bank into_slack start from_slack end
  lappend cells [list $bank [format %.1f $into_slack] "``$start``" [format %.1f $from_slack] "``$end``"]
}
lappend text "" {*}[simple_table $cells]

set title "Setup slack by macro"
lappend text "" $title [string repeat - [string length $title]] ""
set cells [list [list Macro "Into inputs (ps)" "From outputs (ps)" "Other end of the worse path"]]
foreach row $rows {
  lassign $row macro into_slack from_slack other
  lappend cells [list "``$macro``" [format %.1f $into_slack] [format %.1f $from_slack] "``$other``"]
}
lappend text {*}[simple_table $cells]

file mkdir $build_dir/reports
set report [open $build_dir/reports/bank_slack.rst w]
puts $report [join $text \n]
close $report

# Name the worst macros and banks
set worst_into [lindex [lsort -real -index 1 $rows] 0]
set worst_from [lindex [lsort -real -index 2 $rows] 0]
puts [format "worst into inputs: %s, %.1f ps" [lindex $worst_into 0] [lindex $worst_into 1]]
puts [format "worst from outputs: %s, %.1f ps" [lindex $worst_from 0] [lindex $worst_from 2]]
set worst_into [lindex [lsort -real -index 1 $bank_rows] 0]
set worst_from [lindex [lsort -real -index 3 $bank_rows] 0]
puts [format "worst into a bank: %s, %.1f ps" [lindex $worst_into 0] [lindex $worst_into 1]]
puts [format "worst out of a bank: %s, %.1f ps" [lindex $worst_from 0] [lindex $worst_from 3]]
