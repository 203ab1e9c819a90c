{
  "top": "dde_front",
  "files": [
    "rtl/dde_pkg.sv",
    "rtl/front_fifo.sv",
    "rtl/front_ingress.sv",
    "rtl/front_prescan.sv",
    "rtl/front_mover.sv",
    "rtl/sram_256x128.sv",
    "rtl/dde_front.sv"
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
      "rtl/lane_ingress.sv",
      "rtl/lane_unpack.sv",
      "rtl/lane_accum.sv",
      "rtl/lane_result.sv",
      "rtl/lane_fixup.sv",
      "rtl/rf_64x64.sv",
      "rtl/sram_64x256.sv",
      "rtl/dde_lane.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/clock_gate.sv",
      "rtl/dde_queue.sv",
      "rtl/dde_scan.sv",
      "rtl/dde_out_fifo.sv",
      "rtl/dde_merge.sv",
      "rtl/apb_bridge.sv",
      "rtl/dde_regs.sv",
      "rtl/dde_passthru.sv",
      "rtl/scheat_dde.sv",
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
