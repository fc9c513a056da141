# Routed hold repair at the fast corner with the router's own command

# Repair hold on extracted parasitics with the fast corner alone loaded, then route and extract again, for at most
# three rounds. Hold aims 7 ps above zero: 2 ps over the goal of 5 ps, for the sign-off's own extraction, which read
# 0.4 ps less on the layout of run r10. Only the ends under that margin get cells, so that ends which meet it keep
# the cells of the stages before. The slow corner is not loaded, so setup is not repaired here; make bank-slack and
# the sign-off read it at SS afterwards.
repair_routed_timing -rounds 3 -hold_margin 7 -hold_args -hold_missed_only -skip_design \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
