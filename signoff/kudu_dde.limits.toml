# kudu_dde sign-off limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 80,000-cell estimate
cells = 160000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full load
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_64x64 = 2.0 }

# Main clock, 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.010, 0.020]

# Register ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Ingress stream
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Egress data stream
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Descriptor stream
[[timing.port]]
name = "descriptor_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Verify-response stream
[[timing.port]]
name = "verify_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained rate with all chunks unique
[[goal]]
figure = "bench_chunk_interval_cycles"
max = 64

# Buffer read from the farthest bank, request to egress port
[[goal]]
figure = "bench_buffer_read_cycles"
max = 9

# Table probe at the farthest bank, lane issue to result
[[goal]]
figure = "bench_probe_cycles"
max = 9

# Outline fixed at RTL freeze, die 483.084 x 243.540 um, never to grow
[[goal]]
figure = "die_area_um2"
max = 117650.3
