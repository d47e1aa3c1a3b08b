{
  "top": "zapateado_dec",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/mem_init.sv",
    "rtl/fe_capture.sv",
    "rtl/cic_bit_banks.sv",
    "rtl/cic_block_sums.sv",
    "rtl/cic_block_update.sv",
    "rtl/cic_decimator.sv",
    "rtl/hb_fir_engine.sv",
    "rtl/imp_writer.sv",
    "rtl/rls_divider.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_canceller.sv",
    "rtl/axis_out.sv",
    "rtl/reg_file.sv",
    "rtl/apb_bridge.sv",
    "rtl/zapateado_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zapateado_tb",
    "files": [
      "tb/zapateado_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=stalls",
      "+test=impedance",
      "+test=midframe",
      "+test=steps",
      "+test=levels",
      "+test=fullscale",
      "+test=errors",
      "+test=sine",
      "+test=wrapreset",
      "+test=errorphase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zapateado_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zapateado_dec.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
