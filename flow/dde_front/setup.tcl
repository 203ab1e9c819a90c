# dde_front: placed once against the die's west edge, routed on M1 to M6

set macro_masters {fakeram_256x128}
set min_layer M2
set max_layer M6
set placement_density 0.60
set scan_ports {core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}
set macro_halo 1.08
set scan_edge right
