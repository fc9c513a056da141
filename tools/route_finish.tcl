# Last step of detailed routing with the router's own command

# Mend the rule markers that detailed routing left and open rings of wire; returns the count of markers left
proc finish_wiring {} {
  return [finish_route]
}
