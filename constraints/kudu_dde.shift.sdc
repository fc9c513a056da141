# kudu_dde scan shift mode

set_units -time ps -capacitance fF

# Main clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock from the tester
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# scan_mode is held high for the whole test, which also hands both resets to the tester.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the margin. Their setup and hold times are timed at the
# views' typical values, an estimate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 150 [current_design]

# Tester timing against the mean clock arrival at the port registers
# Every port is driven and sampled by the tester at 30% of the period from its clock edge.
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set tester_delay 3000

# Ports on clk
# scan_en switches between shift and capture, and in test mode both resets bypass their synchronizers.
set main_in [get_ports {scan_en rst_n ingress_tdata[*] ingress_tuser[*] ingress_tlast ingress_tvalid egress_tready
  descriptor_tready verify_tdata[*] verify_tvalid}]
set main_out [get_ports {ingress_tready egress_tdata[*] egress_tuser[*] egress_tlast egress_tvalid descriptor_tdata[*]
  descriptor_tvalid verify_tready}]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend main_scan_in "scan_in\[$chain\]"
  lappend main_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main_edge -max $tester_delay $main_in
set_input_delay {*}$main_edge -min 0 $main_in
set_input_delay {*}$main_edge -max $tester_delay [get_ports $main_scan_in]
set_input_delay {*}$main_edge -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main_edge -max $tester_delay $main_out
set_output_delay {*}$main_edge -min 0 $main_out
set_output_delay {*}$main_edge -max $tester_delay [get_ports $main_scan_out]
set_output_delay {*}$main_edge -min 0 [get_ports $main_scan_out]

# Ports on ring_clk
# Chain 23 holds the ring domain's flops, which scan_en also reaches.
set ring_in [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[23]}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame scan_out[23]}]
set_input_delay {*}$ring_edge -max $tester_delay $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_input_delay {*}$ring_edge -max $tester_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring_edge -max $tester_delay $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Clock crossings
set ring_side [get_pins {u_ring.u_registers.u_*_sync.first_stage*/D u_ring.u_registers.*_copy*/D}]
set main_side [get_pins {u_ring.u_main.u_*_sync.first_stage*/D u_ring.u_main.cfg_*_timeout*/D
  u_ring.u_main.cfg_reset_epoch*/D
  u_ring.u_main.cfg_dedup_disable*/D}]
# No chain changes clock, but the functional crossings still end at handshake synchronizers and the registers that
# take their held data. Bound the paths into these to one period in both directions and drop their hold checks.
# The tester's two clocks are in phase, so scan_en is timed against both as a synchronous input.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $ring_side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $main_side
set_false_path -hold -from [get_clocks clk] -to $ring_side
set_false_path -hold -from [get_clocks ring_clk] -to $main_side
