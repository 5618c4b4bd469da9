{
  "top": "seaboard_gmp",
  "files": [
    "rtl/gmp_sync.v",
    "rtl/gmp_reset_sync.v",
    "rtl/gmp_clock_gate.v",
    "rtl/gmp_sine_rom.v",
    "rtl/gmp_twiddle_rom.v",
    "rtl/gmp_sram_dwell.v",
    "rtl/gmp_sram_map.v",
    "rtl/gmp_intake.v",
    "rtl/gmp_nco.v",
    "rtl/gmp_derotate.v",
    "rtl/gmp_dwell_buffer.v",
    "rtl/gmp_fft.v",
    "rtl/gmp_monopulse.v",
    "rtl/gmp_divider.v",
    "rtl/gmp_angle.v",
    "rtl/gmp_scatter.v",
    "rtl/gmp_map_bank.v",
    "rtl/gmp_tile_drain.v",
    "rtl/gmp_clutter_lock.v",
    "rtl/gmp_config_sets.v",
    "rtl/gmp_regs.v",
    "rtl/gmp_cdc.v",
    "rtl/seaboard_gmp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "proc_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "proc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seaboard_gmp_tb",
    "files": [
      "tb/seaboard_gmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=resets",
      "+test=markers",
      "+test=hazards",
      "+test=fullscale",
      "+test=commit",
      "+test=drain",
      "+test=ahb",
      "+test=lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gmp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/seaboard_gmp/setup.tcl",
    "sdc": [
      "constraints/seaboard_gmp.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
