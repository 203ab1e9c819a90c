{
  "top": "dde_front",
  "files": [
    "build/rate2/src/rtl/dde_pkg.sv",
    "build/rate2/src/rtl/front_fifo.sv",
    "build/rate2/src/rtl/front_ingress.sv",
    "build/rate2/src/rtl/front_prescan.sv",
    "build/rate2/src/rtl/front_mover.sv",
    "build/rate2/src/rtl/sram_256x128.sv",
    "build/rate2/src/rtl/dde_front.sv"
  ],
  "inc": [],
  "defines": [
    "DDE_LANE_RATE=2"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scheat_dde_tb",
    "files": [
      "build/rate2/src/rtl/lane_ingress.sv",
      "build/rate2/src/rtl/lane_unpack.sv",
      "build/rate2/src/rtl/lane_accum.sv",
      "build/rate2/src/rtl/lane_result.sv",
      "build/rate2/src/rtl/lane_fixup.sv",
      "build/rate2/src/rtl/rf_64x64.sv",
      "build/rate2/src/rtl/sram_64x256.sv",
      "build/rate2/src/rtl/dde_lane.sv",
      "build/rate2/src/rtl/reset_sync.sv",
      "build/rate2/src/rtl/sync_2ff.sv",
      "build/rate2/src/rtl/clock_gate.sv",
      "build/rate2/src/rtl/dde_queue.sv",
      "build/rate2/src/rtl/dde_scan.sv",
      "build/rate2/src/rtl/dde_out_fifo.sv",
      "build/rate2/src/rtl/dde_merge.sv",
      "build/rate2/src/rtl/apb_bridge.sv",
      "build/rate2/src/rtl/dde_regs.sv",
      "build/rate2/src/rtl/dde_passthru.sv",
      "build/rate2/src/rtl/scheat_dde.sv",
      "tb/scheat_dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_front",
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=headers",
      "+test=counts",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=resets +seed=2",
      "+test=apb_reset +seed=3",
      "+test=regs",
      "+test=tiny",
      "+test=backlog",
      "+test=edges"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "DDE_LANE_RATE=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dde_front/setup.tcl",
    "sdc": [
      "constraints/dde_front_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Apache Parquet file format, Encodings: Delta Encoding (DELTA_BINARY_PACKED)"
    ]
  }
}
