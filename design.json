{
  "top": "tugela_fb",
  "files": [
    "rtl/tugela_pkg.sv",
    "rtl/acc_delay_line.sv",
    "rtl/acc_record_writer.sv",
    "rtl/acc_slot.sv",
    "rtl/accumulator.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_mux.sv",
    "rtl/clocks_resets.sv",
    "rtl/hist_bank.sv",
    "rtl/histogram.sv",
    "rtl/ingest.sv",
    "rtl/merge.sv",
    "rtl/param_divider.sv",
    "rtl/param_sqrt.sv",
    "rtl/parameterizer.sv",
    "rtl/pulse_queue.sv",
    "rtl/readout.sv",
    "rtl/record_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_chain.sv",
    "rtl/ring_toggle_receiver.sv",
    "rtl/seg_shape.sv",
    "rtl/segmenter.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/timebase.sv",
    "rtl/trigger.sv",
    "rtl/tugela_fb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tugela_fb_tb",
    "files": [
      "tb/tugela_model.sv",
      "tb/tugela_fb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=pairs +seed=3",
      "+test=early +seed=4",
      "+test=close +seed=5",
      "+test=config +seed=6",
      "+test=ring_resets +seed=7",
      "+test=core_resets +seed=8",
      "+test=traffic +seed=9",
      "+test=traffic +seed=10",
      "+test=counters +seed=11 +watchdog_us=5000",
      "+test=transfer_resets +seed=12 +watchdog_us=20000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tugela_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tugela_fb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
