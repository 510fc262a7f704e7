{
  "top": "pna_tile",
  "files": [
    "rtl/pna_pkg.sv",
    "rtl/pna_sram_1p.sv",
    "rtl/pna_clock_gate.sv",
    "rtl/pna_nco.sv",
    "rtl/pna_mixer.sv",
    "rtl/pna_cic.sv",
    "rtl/pna_fir.sv",
    "rtl/pna_cordic.sv",
    "rtl/pna_unwrap.sv",
    "rtl/pna_tile_regs.sv",
    "rtl/pna_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.352,
      "target_ns": 7.352
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pna_top_tb",
    "files": [
      "rtl/pna_sram_2p.sv",
      "rtl/pna_clock_mux.sv",
      "rtl/pna_sync.sv",
      "rtl/pna_reset_sync.sv",
      "rtl/pna_cdc_word.sv",
      "rtl/pna_ahb.sv",
      "rtl/pna_regs.sv",
      "rtl/pna_gather.sv",
      "rtl/pna_fit.sv",
      "rtl/pna_loop.sv",
      "rtl/pna_residual.sv",
      "rtl/pna_stream.sv",
      "rtl/pna_octave.sv",
      "rtl/pna_top.sv",
      "tb/pna_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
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
  "model": "model/pna_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/pna_tile/func.sdc"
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
