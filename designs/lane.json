{
  "top": "lane",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/complex_multiplier.sv",
    "rtl/reciprocal.sv",
    "rtl/inverse_sqrt.sv",
    "rtl/pivot_unit.sv",
    "rtl/entry_unit.sv",
    "rtl/factor_store.sv",
    "rtl/diagonal_store.sv",
    "rtl/result_unit.sv",
    "rtl/lane_schedule.sv",
    "rtl/lane_command.sv",
    "rtl/tone_stage.sv",
    "rtl/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tracker_tb",
    "files": [
      "rtl/skid_buffer.sv",
      "rtl/ingress_parser.sv",
      "rtl/lane_distributor.sv",
      "rtl/revision_field.sv",
      "rtl/config_regs.sv",
      "rtl/egress_merge.sv",
      "rtl/tracker.sv",
      "tb/tracker_ref_pkg.sv",
      "tb/tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_in.hex",
      "tests/cases/model_out.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reject",
      "+test=complex",
      "+test=same_group",
      "+test=registers",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=malformed",
      "+test=egress",
      "+test=tone",
      "+test=vectors",
      "+test=initialize"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
