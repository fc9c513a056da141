# Routing checks with the router's own commands

# Report the rule violations of the design as it stands, without routing anything
proc report_route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# Count opens, dead ends, rings and joints of the wiring by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
