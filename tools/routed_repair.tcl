# Routed repair with the router's own command

# Repair setup, hold and limits on extracted parasitics, then route and extract again, for at most three rounds.
# Setup aims 25 ps above zero, since the sign-off extracts every net exactly and may read a path a little slower, and
# the release keeps at least the 20.9 ps of release 1.0. Hold aims 5 ps above zero at FF for the same reason.
# A stage that sets routed_slew_margin keeps that percent of each slew limit in hand where limits are repaired.
set routed_design_args {}
if {[info exists routed_slew_margin]} {
  set routed_design_args [list -slew_margin $routed_slew_margin]
}
repair_routed_timing -rounds 3 -setup_margin 25 -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -design_args $routed_design_args
