{
  "top": "struvite_demod",
  "files": [
    "rtl/struvite_pkg.sv",
    "rtl/state_order_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/rx_ingress.sv",
    "rtl/burst_buffer.sv",
    "rtl/clock_control.sv",
    "rtl/burst_control.sv",
    "rtl/cordic.sv",
    "rtl/pilot_estimator.sv",
    "rtl/derotator.sv",
    "rtl/branch_metric.sv",
    "rtl/acs_array.sv",
    "rtl/reliability_store.sv",
    "rtl/tail_reliability.sv",
    "rtl/traceback.sv",
    "rtl/stream_out.sv",
    "rtl/reg_ring.sv",
    "rtl/struvite_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "rx_clk",   "period_ns": 106.8, "target_ns": 106.8},
    {"port": "dsp_clk",  "period_ns": 20.0,  "target_ns": 20.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n",   "active": "low", "sync": false},
    {"port": "dsp_rst_n",  "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "struvite_demod_tb",
    "files": ["tb/ring_master.sv", "tb/dsp_monitor.sv", "tb/next/struvite_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lanes=4 +period_ns=10.0",
      "+test=qpsk +lanes=4 +period_ns=10.0",
      "+test=apsk +lanes=4 +period_ns=10.0",
      "+test=reliability +lanes=4 +period_ns=10.0",
      "+test=rx_reset +lanes=4 +period_ns=10.0",
      "+test=core_reset +lanes=4 +period_ns=10.0",
      "+test=dsp_reset +lanes=4 +period_ns=10.0",
      "+test=ring_reset +lanes=4 +period_ns=10.0",
      "+test=dsp_stall +lanes=4 +period_ns=10.0",
      "+test=busy_core +lanes=4 +period_ns=10.0",
      "+test=ring_config +lanes=4 +period_ns=10.0",
      "+test=drops +lanes=4 +period_ns=10.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/struvite_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
