include = "signoff/kudu_dde.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kudu_dde/synth/kudu_dde.v"
def = "build/kudu_dde/final.def"
gds = "build/kudu_dde/final.gds"

# Release 1.1 keeps the setup of release 1.0 (run r4), holds 5 ps at FF, and takes less cell area and power
[[goal]]
figure = "setup_slack_ns"
min = 0.0209

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cell_area_um2"
max = 20874.6

[[goal]]
figure = "power_mw"
max = 390.5

# One chunk every 64 cycles in every rate pattern of the testbench, and with deduplication off
[[goal]]
figure = "bench_max_chunk_interval_cycles"
max = 64

[[goal]]
figure = "bench_chunk_interval_disabled_cycles"
max = 64

# Ports that the specification gives no budget: clocks, resets, scan and mode pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan ports in functional mode, 30% of their clock's period outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kudu_dde.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kudu_dde.shift.sdc"]

# Macro simulation models with the pins of their LEF views
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Structure
[[allow]]
what = "unread_input"
names = ["verify_tdata[17]", "verify_tdata[18]", "verify_tdata[19]", "verify_tdata[20]", "verify_tdata[21]",
  "verify_tdata[22]", "verify_tdata[23]", "verify_tdata[24]", "verify_tdata[25]", "verify_tdata[26]",
  "verify_tdata[27]", "verify_tdata[28]", "verify_tdata[29]", "verify_tdata[30]", "verify_tdata[31]"]
reason = "bits 31 to 17 of a verify response are reserved and ignored, as the interface document's verify-response format gives"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the main reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_main.config_ack", "u_ring.u_main.status_request", "u_ring.u_main.main_ready",
  "u_ring.u_registers.config_request", "u_ring.u_registers.status_ack", "u_ring.u_registers.ring_ready"]
reason = "four-phase handshake levels and the two ready levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_main.snapshot_unique_count", "u_ring.u_main.snapshot_reference_count",
  "u_ring.u_main.snapshot_partial_count", "u_ring.u_main.snapshot_verify_fail_count",
  "u_ring.u_main.snapshot_probe_latency", "u_ring.u_main.snapshot_buffer_latency", "u_ring.u_main.snapshot_flags"]
reason = "status snapshot, held on the engine side from status_request until the ring side acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.hold_combine_timeout", "u_ring.u_registers.hold_verify_timeout",
  "u_ring.u_registers.hold_reset_epoch", "u_ring.u_registers.hold_dedup_disable"]
reason = "configuration, held on the ring side from config_request until the engine acknowledges it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The tests catch a table bank that ignores dedup_disable
[[fault]]
patch = "tests/cases/fault_table_bank_ignores_disable.patch"
fails = "bench"
