# Routed repair with the router's own command

# Repair setup, hold and limits on extracted parasitics, then route and extract again, for at most three rounds.
# Setup aims 15 ps above zero, since the sign-off extracts every net exactly and may read a path a little slower.
repair_routed_timing -rounds 3 -setup_margin 15 -hold_margin 0 -extract_args "-ext_model_file $::env(RCX_RULES)"
