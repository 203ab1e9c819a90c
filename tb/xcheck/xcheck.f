rtl/dde_pkg.sv
rtl/apb_bridge.sv
rtl/clock_gate.sv
rtl/dde_front.sv
rtl/dde_lane.sv
rtl/dde_merge.sv
rtl/dde_out_fifo.sv
rtl/dde_passthru.sv
rtl/dde_queue.sv
rtl/dde_regs.sv
rtl/dde_scan.sv
rtl/front_fifo.sv
rtl/front_ingress.sv
rtl/front_mover.sv
rtl/front_prescan.sv
rtl/lane_accum.sv
rtl/lane_fixup.sv
rtl/lane_ingress.sv
rtl/lane_result.sv
rtl/lane_unpack.sv
rtl/reset_sync.sv
rtl/rf_64x64.sv
rtl/scheat_dde.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/sync_2ff.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_64x64.sv
tb/xcheck/xcheck_tb.sv
