{
  "top": "kudu_dde",
  "files": [
    "rtl/kudu_pkg.sv",
    "rtl/kudu_buffer.sv",
    "rtl/kudu_buffer_arbiter.sv",
    "rtl/kudu_clock_gate.sv",
    "rtl/kudu_crc.sv",
    "rtl/kudu_dde.sv",
    "rtl/kudu_egress.sv",
    "rtl/kudu_ingress.sv",
    "rtl/kudu_ingress_oldest.sv",
    "rtl/kudu_ingress_slots.sv",
    "rtl/kudu_lane.sv",
    "rtl/kudu_order.sv",
    "rtl/kudu_order_fifo.sv",
    "rtl/kudu_order_verify.sv",
    "rtl/kudu_reset_sync.sv",
    "rtl/kudu_rf_64x64.sv",
    "rtl/kudu_ring.sv",
    "rtl/kudu_ring_main.sv",
    "rtl/kudu_ring_node.sv",
    "rtl/kudu_ring_registers.sv",
    "rtl/kudu_sram_256x128.sv",
    "rtl/kudu_sync.sv",
    "rtl/kudu_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kudu_dde_tb",
    "files": [
      "build/kudu_dde/testbench/tb/kudu_tb_pkg.sv",
      "build/kudu_dde/testbench/tb/kudu_dde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=latency +buffer_bank=0 +table_bank=7 +seed=3",
      "+test=dedup +seed=4",
      "+test=order +seed=5",
      "+test=partial +seed=6",
      "+test=timeout +seed=7",
      "+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=sweep +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=dedup_disable +seed=12 +watchdog_cycles=1000000 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kudu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kudu_dde.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
