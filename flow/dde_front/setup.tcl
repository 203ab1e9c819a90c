# dde_front: placed once against the die's west edge, routed on M1 to M6

set macro_masters {fakeram_256x128}
set min_layer M2
set max_layer M6
set placement_density 0.60
set scan_ports {core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}
set macro_halo 1.08
set scan_edge right

# At the stock 0.25 the route overflowed by 18 tracks, one at a time, in
# the RAM channel and along the east column's pin edge where the lower and
# upper RAMs meet. With M3 to M6 at 0.15, 4 tracks stayed over on M6 at the
# east column's west edge, where every wire from the west column's pins
# climbs to M6, the only horizontal layer over the RAMs. M6 carries 20% of
# its capacity overall and gets 0.05. With the port budgets per interface,
# repair buffers of the lane bus gathered in front of its first pins and
# took M5 one track over 3 um inside the east edge (M5 carries 36%), so M5
# gets 0.10.
set layer_adjustments {M2 0.25 M3-M4 0.15 M5 0.10 M6 0.05}

# The staging RAMs draw 4 mW each through the M5 straps over their M4 bars,
# three of them at the core's pitch, more than a lane's register files did
# when they dropped 1.35%. They get 0.216 um M5 supply straps at 1.08 um,
# the widest that M5's width table allows below 0.3 um.
set dense_strap_macros {fakeram_256x128}
set dense_strap_width 0.216
