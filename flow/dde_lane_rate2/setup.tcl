# dde_lane at a lane rate of 2: placed four times, routed on M1 to M6

set macro_masters {fakeregfile_64x64 fakeram7_64x256}
set min_layer M2
set max_layer M6
set placement_density 0.58
set scan_ports {core_clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}
set macro_halo 1.08
set scan_edge bottom

# The result RAMs' 521 pins each leave their channel southward. At the
# stock 0.25 the channel's mouth overflowed by 2 tracks on M6, and by one on
# M5 with M6 eased, while M5 and M6 carry under 25% overall. Both get 0.15.
# With the port budgets per interface, repair buffers on the drain path
# took the mouth of the east RAM's channel one M3 track over (M3 carries
# 36% overall), so M3 gets 0.20.
# At rate 2 the same mouth, at the second RAM's south-west corner, came one
# M3 track over at 0.20 (M3 carries 32% overall), so M3 gets 0.15 here.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5-M6 0.15}

# Register files get M5 supply straps at 1.08 um, for IR drop. Straps of
# 0.216 um left the lower file's pin corner a vertical track short at
# global route, on M3 or on M5 as the straps lay, so they stay at 0.12.
set dense_strap_macros {fakeregfile_64x64}

# The rows beside the register files end 1.08 um short of them. At the
# stock offset the core M5 strap that would feed the row ends west of the
# second file column fell inside the files' grid and was left out, so the
# last 5.2 um of those rails was fed from one end and dropped most. At 5.22
# um a core strap crosses them 0.4 um from their end.
set core_strap_offset 5.22
