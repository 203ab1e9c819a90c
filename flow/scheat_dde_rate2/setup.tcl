# scheat_dde at a lane rate of 2: the top, with the partitions as placed blocks; signals on M1 to M7

set partitions {dde_lane dde_front}
set func_sdc constraints/scheat_dde_func_rate2.sdc
set min_layer M2
set max_layer M7
# At 0.7 the output FIFO crossed twice the spine's horizontal tracks at
# its west edge, at 0.55 the scan still filled the centre cut, and at 0.45
# the scan's adders stood packed in front of lane 1's pins. The top fills
# only a fifth of its rows. The floorplan sizes its boxes at this density
# too.
set placement_density 0.35
set scan_ports {
  core_clk {{scan_in[10] scan_out[10]} {scan_in[11] scan_out[11]} {scan_in[12] scan_out[12]}
            {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}}
  apb_clk {{scan_in[15] scan_out[15]}}
}
set macro_halo 1.08
# The top's repairs time a path between partitions with the partitions'
# own delays, which lie well inside their budgets, so such a path met the
# cycle while the top's wire took up to 77 ps more than its share. With
# 200 ps in hand placement's repair took the lane bus's worst path to lane
# 3 from +131 to +209 ps and drain_ready's from +112 to +205 ps, with 150
# fewer buffers.
set setup_margin 200
set scan_edge bottom
# Global-route reserve: the stock quarter on M2 and M3, which carry the pin
# access, and a tenth above, where the spine's east-west traffic runs. At a
# quarter everywhere 96 tracks stayed over, in single gcell columns of the
# spine in front of lane 1's pins.
set layer_adjustments {M2-M3 0.25 M4-M7 0.10}
# held by case analysis in both modes, but repaired for slew
set case_free_ports {test_mode}
# The global route takes no net as timing-critical. With the stock tenth
# kept straight, one track stayed over in front of lane 1's pins in about
# half the runs, wherever the last repair had moved a cell.
set global_route_args {-critical_nets_percentage 0}

# The reset pins reach s_axis_tready, m_axis_tvalid and apb_pready through
# the synchronizers' asynchronous clear, an arc that the timer leaves out
# unless asked, so repair would not see those paths.
set ::sta_preset_clear_arcs_enabled 1
