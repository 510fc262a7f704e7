{
  "top": "pna_top",
  "files": [
    "build/pna_top_eco/src/rtl/pna_pkg.sv",
    "build/pna_top_eco/src/rtl/pna_sram_1p.sv",
    "build/pna_top_eco/src/rtl/pna_clock_gate.sv",
    "build/pna_top_eco/src/rtl/pna_nco.sv",
    "build/pna_top_eco/src/rtl/pna_mixer.sv",
    "build/pna_top_eco/src/rtl/pna_cic.sv",
    "build/pna_top_eco/src/rtl/pna_fir.sv",
    "build/pna_top_eco/src/rtl/pna_cordic.sv",
    "build/pna_top_eco/src/rtl/pna_unwrap.sv",
    "build/pna_top_eco/src/rtl/pna_tile_regs.sv",
    "build/pna_top_eco/src/rtl/pna_tile.sv",
    "build/pna_top_eco/src/rtl/pna_sram_2p.sv",
    "build/pna_top_eco/src/rtl/pna_clock_mux.sv",
    "build/pna_top_eco/src/rtl/pna_sync.sv",
    "build/pna_top_eco/src/rtl/pna_reset_sync.sv",
    "build/pna_top_eco/src/rtl/pna_cdc_word.sv",
    "build/pna_top_eco/src/rtl/pna_ahb.sv",
    "build/pna_top_eco/src/rtl/pna_regs.sv",
    "build/pna_top_eco/src/rtl/pna_gather.sv",
    "build/pna_top_eco/src/rtl/pna_fit.sv",
    "build/pna_top_eco/src/rtl/pna_loop.sv",
    "build/pna_top_eco/src/rtl/pna_residual.sv",
    "build/pna_top_eco/src/rtl/pna_stream.sv",
    "build/pna_top_eco/src/rtl/pna_octave.sv",
    "build/pna_top_eco/src/rtl/pna_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pna_top_tb",
    "files": [
      "build/pna_top_eco/src/tb/pna_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "PNA_CASES=\"build/pna_top_eco/src/tests/cases\""
    ],
    "data": [
      "build/pna_top_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=octaves",
      "+test=poll",
      "+test=stall",
      "+test=strobe",
      "+test=loop",
      "+test=reset_smp",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=test_mode",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/pna_top_eco/src/model/pna_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pna_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/pna_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
