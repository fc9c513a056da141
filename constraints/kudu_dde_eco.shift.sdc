# kudu_dde release 1.2 shift constraints, read after those of release 1.1

# Clock crossings
# The engine's copy of CONTROL takes the held configuration word as the time-outs do, so it gets their bound and
# no hold check.
set control_side [get_pins {u_ring.u_main.cfg_dedup_disable*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $control_side
set_false_path -hold -from [get_clocks ring_clk] -to $control_side
