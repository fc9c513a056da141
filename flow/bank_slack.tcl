# kudu_dde setup slack by macro

source [file join [file dirname [info script]] one_corner.tcl]

set stage $::env(TIMING_STAGE)
set database $build_dir/$stage.odb
set date [clock format [clock seconds] -format "%Y-%m-%d %H:%M"]
puts "bank slack of $database, $date"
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
  if {$into_slack <= $from_slack} {
    set other "from [get_full_name [get_property $into startpoint]]"
  } else {
    set other "to [get_full_name [get_property $from endpoint]]"
  }
  lappend rows [list [regsub {\.u_(sram|rf)\.u_macro$} $name {}] $into_slack $from_slack $other]
}
set rows [lsort -dictionary -index 0 $rows]

# Write the table as reStructuredText
set header [list Macro "Into inputs (ps)" "From outputs (ps)" "Other end of the worse path"]
set cells [list $header]
foreach row $rows {
  lassign $row macro into_slack from_slack other
  lappend cells [list "``$macro``" [format %.1f $into_slack] [format %.1f $from_slack] "``$other``"]
}
set widths {}
foreach column {0 1 2 3} {
  lappend widths [tcl::mathfunc::max {*}[lmap row $cells {string length [lindex $row $column]}]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set title "Setup slack by macro"
set text [list $title [string repeat = [string length $title]] ""]
lappend text "Worst setup slack into the inputs and out of the outputs of each macro of ``$stage.odb``, reported on\
  $date at the $corner corner in $mode mode, with parasitics $parasitics. This file is written by\
  ``make bank-slack`` (``flow/bank_slack.tcl``)."
lappend text "" $rule
foreach row $cells {
  lappend text [string trimright [join [lmap value $row width $widths {format %-*s $width $value}] "  "]]
  if {$row eq $header} {
    lappend text $rule
  }
}
lappend text $rule

file mkdir $build_dir/reports
set report [open $build_dir/reports/bank_slack.rst w]
puts $report [join $text \n]
close $report

# Name the worst macros
set worst_into [lindex [lsort -real -index 1 $rows] 0]
set worst_from [lindex [lsort -real -index 2 $rows] 0]
puts [format "worst into inputs: %s, %.1f ps" [lindex $worst_into 0] [lindex $worst_into 1]]
puts [format "worst from outputs: %s, %.1f ps" [lindex $worst_from 0] [lindex $worst_from 2]]
