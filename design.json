{
  "top": "rxe",
  "files": [
    "rtl/rxe_sram_256x128.sv",
    "rtl/rxe_sram_64x256.sv",
    "rtl/rxe_sram_256x64.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_clock_mux.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_clocks.sv",
    "rtl/rxe_crc32c.sv",
    "rtl/rxe_digest.sv",
    "rtl/rxe_parse_slice.sv",
    "rtl/rxe_rotate_merge.sv",
    "rtl/rxe_tag.sv",
    "rtl/rxe_ingress.sv",
    "rtl/rxe_pipe.sv",
    "rtl/rxe_staging_bank.sv",
    "rtl/rxe_staging.sv",
    "rtl/rxe_capsule.sv",
    "rtl/rxe_events.sv",
    "rtl/rxe_axil.sv",
    "rtl/rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "scan_clk",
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
      "port": "div2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "div4_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "tb/rxe_tb_pkg.sv",
      "tb/rxe_axil_monitor.sv",
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=tag_stream",
      "+test=firmware",
      "+test=capsules",
      "+test=errors",
      "+test=backpressure_1",
      "+test=backpressure_2",
      "+test=reset_core",
      "+test=reset_div",
      "+test=div_sync",
      "+test=models"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxe_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxe_func.sdc",
      "constraints/rxe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
