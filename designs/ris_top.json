{
  "top": "ris_top",
  "files": [
    "rtl/ris_pkg.sv",
    "rtl/ris_clock_gate.sv",
    "rtl/ris_sram.sv",
    "rtl/ris_bank_ingest.sv",
    "rtl/ris_hfilter.sv",
    "rtl/ris_line_buffer.sv",
    "rtl/ris_vfilter.sv",
    "rtl/ris_plane_writer.sv",
    "rtl/ris_read_port.sv",
    "rtl/ris_bank.sv",
    "rtl/ris_sync.sv",
    "rtl/ris_reset_sync.sv",
    "rtl/ris_reset_pipe.sv",
    "rtl/ris_ingest.sv",
    "rtl/ris_port.sv",
    "rtl/ris_arbiter.sv",
    "rtl/ris_forward_xbar.sv",
    "rtl/ris_return_xbar.sv",
    "rtl/ris_regs_core.sv",
    "rtl/ris_regs.sv",
    "rtl/ris_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9469,
      "target_ns": 0.9469
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ris_top_tb",
    "files": [
      "tb/ris_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/window_beats.hex",
      "tests/cases/window_planes.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stripe_order",
      "+test=model",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=idle",
      "+test=loading_reads",
      "+test=fairness",
      "+test=boundary",
      "+test=regs",
      "+test=reg_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ris_planes.py",
  "macros": [
    "fakeram_256x128",
    "ris_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ris_top/config.mk",
    "sdc": [
      "constraints/ris_top_func.sdc",
      "constraints/ris_top_shift.sdc",
      "constraints/ris_top_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
