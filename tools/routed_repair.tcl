# Routed repair with the router's own command

# Repair setup, hold and limits on extracted parasitics, then route and extract again, for at most three rounds
repair_routed_timing -rounds 3 -hold_margin 0 -extract_args "-ext_model_file $::env(RCX_RULES)"
