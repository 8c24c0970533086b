{
  "top": "chaves_mpr",
  "files": [
    "rtl/chaves_mpr.v",
    "rtl/mpr_arbiter.v",
    "rtl/mpr_arc_step.v",
    "rtl/mpr_beam_in.v",
    "rtl/mpr_clock_gate.v",
    "rtl/mpr_gather_crossbar.v",
    "rtl/mpr_inverse_mapper.v",
    "rtl/mpr_issue_select.v",
    "rtl/mpr_pixel_out.v",
    "rtl/mpr_plane_walker.v",
    "rtl/mpr_range_sqrt.v",
    "rtl/mpr_reg_port.v",
    "rtl/mpr_regs.v",
    "rtl/mpr_request_queue.v",
    "rtl/mpr_reset_sync.v",
    "rtl/mpr_sram_2p.v",
    "rtl/mpr_sram_bank.v",
    "rtl/mpr_sync2.v",
    "rtl/mpr_tangent_divider.v",
    "rtl/mpr_trilinear.v",
    "rtl/mpr_window_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chaves_mpr_tb",
    "files": [
      "build/src/tb/chaves_mpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/src/tests/cases",
      "+test=idle +cases=build/src/tests/cases",
      "+test=one_plane +cases=build/src/tests/cases",
      "+test=backpressure +cases=build/src/tests/cases",
      "+test=window +cases=build/src/tests/cases",
      "+test=planes +cases=build/src/tests/cases",
      "+test=core_reset +cases=build/src/tests/cases",
      "+test=port_reset +cases=build/src/tests/cases",
      "+test=commit +cases=build/src/tests/cases",
      "+test=lone_rate +cases=build/src/tests/cases",
      "+test=deep +cases=build/src/tests/cases",
      "+test=slice +cases=build/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/chaves_mpr.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
