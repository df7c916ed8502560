{
  "top": "rrf_engine",
  "files": [
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_pkg.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_sram_256x32.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_clock_gate.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_link_rx.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_hit_store.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_vote_generator.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_accumulator_bank.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_peak_list.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_peak_finder.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_multiply_accumulate.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_divider.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_square_root.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_refit_products.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_refit_solver.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_refit_lane.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_refit.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_link_tx.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_engine_registers.sv",
    "build/flow/rrf_top_metal_eco/src/rtl/rrf_engine.sv"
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
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_synchronizer.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_reset_synchronizer.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_stream_checker.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_apb_bridge.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_config_cdc.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_config_registers.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_register_fifo.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_hit_buffer.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_seed_buffer.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_descriptor_fifo.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_dispatch.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_mass_id.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_reorder.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_result_out.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_register_slice.sv",
      "build/flow/rrf_top_metal_eco/src/rtl/rrf_top.sv",
      "build/flow/rrf_top_metal_eco/src/tb/rrf_top_tb.sv"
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
      "+test=overflow,short_events",
      "+test=rows16",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=counterexamples",
      "+test=pairing"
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
