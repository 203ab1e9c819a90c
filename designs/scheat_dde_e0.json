{
  "top": "scheat_dde",
  "files": [
    "build/e0/src/rtl/dde_pkg.sv",
    "build/e0/src/rtl/lane_ingress.sv",
    "build/e0/src/rtl/lane_unpack.sv",
    "build/e0/src/rtl/lane_accum.sv",
    "build/e0/src/rtl/lane_result.sv",
    "build/e0/src/rtl/lane_fixup.sv",
    "build/e0/src/rtl/rf_64x64.sv",
    "build/e0/src/rtl/sram_64x256.sv",
    "build/e0/src/rtl/dde_lane.sv",
    "build/e0/src/rtl/front_fifo.sv",
    "build/e0/src/rtl/front_ingress.sv",
    "build/e0/src/rtl/front_prescan.sv",
    "build/e0/src/rtl/front_mover.sv",
    "build/e0/src/rtl/sram_256x128.sv",
    "build/e0/src/rtl/dde_front.sv",
    "build/e0/src/rtl/reset_sync.sv",
    "build/e0/src/rtl/sync_2ff.sv",
    "build/e0/src/rtl/clock_gate.sv",
    "build/e0/src/rtl/dde_queue.sv",
    "build/e0/src/rtl/dde_scan.sv",
    "build/e0/src/rtl/dde_out_fifo.sv",
    "build/e0/src/rtl/dde_merge.sv",
    "build/e0/src/rtl/apb_bridge.sv",
    "build/e0/src/rtl/dde_regs.sv",
    "build/e0/src/rtl/dde_passthru.sv",
    "build/e0/src/rtl/scheat_dde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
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
    "top": "scheat_dde_tb",
    "files": [
      "build/e0/src/tb/scheat_dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "dde_lane",
    "dde_front"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scheat_dde_e0/setup.tcl",
    "sdc": [
      "constraints/scheat_dde_func_e0.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Apache Parquet file format, Encodings: Delta Encoding (DELTA_BINARY_PACKED)"
    ]
  }
}
