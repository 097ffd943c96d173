{
  "top": "sra_aligner",
  "files": [
    "rtl/sra_coeffs_pkg.sv",
    "rtl/analysis_filter.sv",
    "rtl/carry_save_reduction.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cdc_sync.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft8.sv",
    "rtl/frame_timer.sv",
    "rtl/ifft8.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/operand_line.sv",
    "rtl/product_compressor.sv",
    "rtl/ref_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_buffer.sv",
    "rtl/ring_bank.sv",
    "rtl/ring_sram.sv",
    "rtl/round_saturate.sv",
    "rtl/synthesis_filter.sv",
    "rtl/weight_engine.sv",
    "rtl/sra_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sra_tb",
    "files": [
      "tb/sra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets_alone",
      "+test=reset_min",
      "+test=registers",
      "+test=fifo",
      "+test=residuals",
      "+test=delays",
      "+test=drift",
      "+test=tone",
      "+test=loop_phase",
      "+test=read_reset",
      "+test=holds"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sra_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sra_aligner.sdc"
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
