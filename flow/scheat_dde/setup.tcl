# scheat_dde: the top, with the partitions as placed blocks; signals on M1 to M7

set partitions {dde_lane dde_front}
set min_layer M2
set max_layer M7
# At 0.7 the output FIFO crossed twice the spine's horizontal tracks at
# its west edge, and at 0.55 the scan still filled the centre cut. The top
# fills only a quarter of its rows. The floorplan sizes its boxes at this
# density too.
set placement_density 0.45
set scan_ports {
  core_clk {{scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]}
            {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}}
  apb_clk {{scan_in[15] scan_out[15]}}
}
set macro_halo 1.08
set scan_edge bottom
