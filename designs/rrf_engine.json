{
  "top": "rrf_engine",
  "files": [
    "rtl/rrf_pkg.sv",
    "rtl/rrf_sram_256x32.sv",
    "rtl/rrf_clock_gate.sv",
    "rtl/rrf_link_rx.sv",
    "rtl/rrf_hit_store.sv",
    "rtl/rrf_vote_generator.sv",
    "rtl/rrf_accumulator_bank.sv",
    "rtl/rrf_peak_list.sv",
    "rtl/rrf_peak_finder.sv",
    "rtl/rrf_multiply_accumulate.sv",
    "rtl/rrf_divider.sv",
    "rtl/rrf_square_root.sv",
    "rtl/rrf_refit_products.sv",
    "rtl/rrf_refit_solver.sv",
    "rtl/rrf_refit_lane.sv",
    "rtl/rrf_refit.sv",
    "rtl/rrf_link_tx.sv",
    "rtl/rrf_engine_registers.sv",
    "rtl/rrf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rrf_top_tb",
    "files": [
      "rtl/rrf_synchronizer.sv",
      "rtl/rrf_reset_synchronizer.sv",
      "rtl/rrf_stream_checker.sv",
      "rtl/rrf_apb_bridge.sv",
      "rtl/rrf_config_cdc.sv",
      "rtl/rrf_config_registers.sv",
      "rtl/rrf_register_fifo.sv",
      "rtl/rrf_hit_buffer.sv",
      "rtl/rrf_seed_buffer.sv",
      "rtl/rrf_descriptor_fifo.sv",
      "rtl/rrf_dispatch.sv",
      "rtl/rrf_mass_id.sv",
      "rtl/rrf_reorder.sv",
      "rtl/rrf_result_out.sv",
      "rtl/rrf_register_slice.sv",
      "rtl/rrf_top.sv",
      "tb/rrf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=overflow",
      "+test=rows16",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=counterexamples",
      "+test=short_events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/rrf_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
