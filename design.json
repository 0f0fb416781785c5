{
  "top": "pnie_chip",
  "files": [
    "rtl/pnie_chip.v",
    "rtl/pnie_core.v",
    "rtl/pnie_clock_reset.v",
    "rtl/pnie_clock_gate.v",
    "rtl/pnie_clock_mux.v",
    "rtl/pnie_reset_mux.v",
    "rtl/pnie_reset_sync.v",
    "rtl/pnie_sync2.v",
    "rtl/pnie_sample_if.v",
    "rtl/pnie_sequencer.v",
    "rtl/pnie_frame_buffer.v",
    "rtl/pnie_sram_512x64.v",
    "rtl/pnie_sram_256x64.v",
    "rtl/pnie_sram_256x32.v",
    "rtl/pnie_sram_256x16.v",
    "rtl/pnie_correlator.v",
    "rtl/pnie_pn_table.v",
    "rtl/pnie_path_select.v",
    "rtl/pnie_path_bounds.v",
    "rtl/pnie_cancel.v",
    "rtl/pnie_residual.v",
    "rtl/pnie_twiddle_table.v",
    "rtl/pnie_csi_out.v",
    "rtl/pnie_ddr_out.v",
    "rtl/pnie_ddr_mux.v",
    "rtl/pnie_spi_regs.v",
    "rtl/pnie_bist.v",
    "rtl/pnie_bist_collar.v",
    "rtl/pnie_scan_mux.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "adc_clk",
      "period_ns": 132.275,
      "target_ns": 132.275
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pnie_tb",
    "files": [
      "tb/pnie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pn420",
      "+test=multipath",
      "+test=lag0",
      "+test=cluster",
      "+test=preecho",
      "+test=echoes",
      "+test=resets",
      "+test=spi_first",
      "+test=bist",
      "+test=mode",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnie_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pnie_chip.func.sdc",
      "constraints/pnie_chip.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pn945_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
