{
  "top": "kudu_dde",
  "files": [
    "build/kudu_dde_eco/src/rtl/kudu_pkg.sv",
    "build/kudu_dde_eco/src/rtl/kudu_buffer.sv",
    "build/kudu_dde_eco/src/rtl/kudu_buffer_arbiter.sv",
    "build/kudu_dde_eco/src/rtl/kudu_clock_gate.sv",
    "build/kudu_dde_eco/src/rtl/kudu_crc.sv",
    "build/kudu_dde_eco/src/rtl/kudu_dde.sv",
    "build/kudu_dde_eco/src/rtl/kudu_egress.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ingress.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ingress_oldest.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ingress_slots.sv",
    "build/kudu_dde_eco/src/rtl/kudu_lane.sv",
    "build/kudu_dde_eco/src/rtl/kudu_order.sv",
    "build/kudu_dde_eco/src/rtl/kudu_order_fifo.sv",
    "build/kudu_dde_eco/src/rtl/kudu_order_verify.sv",
    "build/kudu_dde_eco/src/rtl/kudu_reset_sync.sv",
    "build/kudu_dde_eco/src/rtl/kudu_rf_64x64.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ring.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ring_main.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ring_node.sv",
    "build/kudu_dde_eco/src/rtl/kudu_ring_registers.sv",
    "build/kudu_dde_eco/src/rtl/kudu_sram_256x128.sv",
    "build/kudu_dde_eco/src/rtl/kudu_sync.sv",
    "build/kudu_dde_eco/src/rtl/kudu_table.sv"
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
      "build/kudu_dde_eco/src/tb/kudu_tb_pkg.sv",
      "build/kudu_dde_eco/src/tb/kudu_dde_tb.sv"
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
      "+test=dedup_disable +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/kudu_dde_eco/src/model/kudu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kudu_dde.func.sdc",
      "constraints/kudu_dde_eco.func.sdc"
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
