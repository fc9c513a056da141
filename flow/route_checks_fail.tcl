# kudu_dde routing checks on bad inputs

source [file join [file dirname [info script]] procs.tcl]
source $::env(ROUTE_CHECKS_TCL)
set build_dir $::env(BUILD_DIR)
set work_dir $build_dir/route_checks_fail
file mkdir $work_dir
read_db $build_dir/$::env(ROUTE_CHECK_STAGE).odb

# Judge every input as if signoff/pending listed nothing
proc listed_miss {key} {
  return 0
}

# Run the check of the routed stages on one input
proc routing_verdict {name drc_report} {
  if {[catch {check_routing $drc_report ""} message]} {
    puts "$name: $message"
    return fail
  }
  puts "$name: passed"
  return pass
}

# Write the router's report of a clean route, which is empty
set clean $work_dir/clean.rpt
close [open $clean w]

# Check the routed stage as it is, which must pass
if {[routing_verdict "routed stage, clean report" $clean] ne "pass"} {
  error "the routing check rejects the routed stage itself"
}

# Make the bad inputs
set one_violation tests/cases/route_drc_one_violation.rpt
set missing $work_dir/missing.rpt
file delete $missing
set other_form $work_dir/other_form.rpt
set file [open $one_violation]
set text [read $file]
close $file
set file [open $other_form w]
puts -nonewline $file [string map {"violation type:" "violation:"} $text]
close $file

# Check each bad report, which must fail
set passed {}
foreach {name report} [list "one violation" $one_violation "no report" $missing "report in another form" $other_form] {
  if {[routing_verdict $name $report] ne "fail"} {
    lappend passed $name
  }
}

# Remove the wiring of the first routed signal net with two pins or more, and check it with the clean report
set victim NULL
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    set victim $net
    break
  }
}
if {$victim eq "NULL"} {
  error "no routed signal net found"
}
odb::dbWire_destroy [$victim getWire]
if {[routing_verdict "wiring of [$victim getName] removed" $clean] ne "fail"} {
  lappend passed "wiring removed"
}

if {[llength $passed]} {
  error "the routing check passed: [join $passed {, }]"
}
