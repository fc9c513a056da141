# kudu_dde functional mode

set_units -time ps -capacitance fF

# Main clock
create_clock -name clk -period 666.6 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# scan_mode is tied low on the board in functional operation, and scan_en is held low with it.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Ingress stream
set ingress_in [get_ports {ingress_tdata[*] ingress_tuser[*] ingress_tlast ingress_tvalid}]
set_input_delay {*}$main_edge -max 300 $ingress_in
set_input_delay {*}$main_edge -min 0 $ingress_in
set_output_delay {*}$main_edge -max 300 [get_ports ingress_tready]
set_output_delay {*}$main_edge -min 0 [get_ports ingress_tready]

# Egress data stream
set egress_out [get_ports {egress_tdata[*] egress_tuser[*] egress_tlast egress_tvalid}]
set_output_delay {*}$main_edge -max 270 $egress_out
set_output_delay {*}$main_edge -min 0 $egress_out
set_input_delay {*}$main_edge -max 270 [get_ports egress_tready]
set_input_delay {*}$main_edge -min 0 [get_ports egress_tready]

# Descriptor stream
set descriptor_out [get_ports {descriptor_tdata[*] descriptor_tvalid}]
set_output_delay {*}$main_edge -max 330 $descriptor_out
set_output_delay {*}$main_edge -min 0 $descriptor_out
set_input_delay {*}$main_edge -max 330 [get_ports descriptor_tready]
set_input_delay {*}$main_edge -min 0 [get_ports descriptor_tready]

# Verify-response stream
set verify_in [get_ports {verify_tdata[*] verify_tvalid}]
set_input_delay {*}$main_edge -max 330 $verify_in
set_input_delay {*}$main_edge -min 0 $verify_in
set_output_delay {*}$main_edge -max 330 [get_ports verify_tready]
set_output_delay {*}$main_edge -min 0 [get_ports verify_tready]

# Register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_edge -max 5000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 5000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Scan ports
# Chains 0 to 22 are clocked by clk and chain 23 by ring_clk. With scan_en low the inputs reach no register, and
# nothing outside samples the outputs, so they get the house budget of 30% of the period outside.
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend main_scan_in "scan_in\[$chain\]"
  lappend main_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main_edge -max 200 [get_ports $main_scan_in]
set_input_delay {*}$main_edge -min 0 [get_ports $main_scan_in]
set_input_delay {*}$ring_edge -max 3000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$main_edge -max 200 [get_ports $main_scan_out]
set_output_delay {*}$main_edge -min 0 [get_ports $main_scan_out]
set_output_delay {*}$ring_edge -max 3000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[23]}]

# Resets
# The resets carry no input delay, because they are asynchronous to both clocks. An input delay at the mean
# arrival would also add the clock tree's insertion delay to a path that the bound below already covers.
set main_reset_stage [get_pins {u_main_reset_sync.u_sync.first_stage*/D}]
set ring_reset_stage [get_pins {u_ring_reset_sync.u_sync.first_stage*/D}]
# rst_n is asynchronous, and with the test bypass closed only the first stage of its synchronizer samples it.
# Bound its flight into that stage to one clk period and drop the hold check.
set_max_delay 666.6 -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $main_reset_stage
# ring_rst_n is asynchronous, and with the test bypass closed only the first stage of its synchronizer samples it.
# Bound its flight into that stage to one ring_clk period and drop the hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage

# Clock crossings
set ring_side [get_pins {u_ring.u_registers.u_*_sync.first_stage*/D u_ring.u_registers.*_copy*/D}]
set main_side [get_pins {u_ring.u_main.u_*_sync.first_stage*/D u_ring.u_main.cfg_*_timeout*/D
  u_ring.u_main.cfg_reset_epoch*/D
  u_ring.u_main.cfg_dedup_disable*/D}]
# clk and ring_clk are asynchronous and meet only at handshake synchronizers, whose held data must settle within
# one clk period. Bound the paths into the first stages and into the registers that take the held data to that
# period in both directions, and drop their hold checks.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks clk] -to $ring_side
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks ring_clk] -to $main_side
set_false_path -hold -from [get_clocks clk] -to $ring_side
set_false_path -hold -from [get_clocks ring_clk] -to $main_side
