# Taps and the partition supply grid

# Taps every 20 um in each row, and at both ends of every row piece, so
# that no cell is more than 30 um from a tap even beside macros. Rows within
# the halo of a macro go, and so do pieces under 14 um, which would get no tap.
proc insert_taps {halo} {
  tapcell -distance 20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 14
}

proc supply_connections {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: M1 and M2 rails under the rows, M5 and M6 straps, and the
# M6 straps as the block's supply pins for the top. The macros' M4 supply
# bars are joined by the M5 straps that pass over them.
proc partition_grid {} {
  global dense_strap_macros dense_strap_width core_strap_offset
  supply_connections
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $core_strap_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # A macro draws its current through the M5 straps that cross its M4 bars
  # up to the nearest M6 strap. At the core's 5.4 um pitch a register file
  # (7.5 mW by sign-off's count) got one or two of them and dropped 1.35%.
  # The masters in dense_strap_macros get straps of dense_strap_width at
  # 1.08 um. Over every macro they took M5 from the result RAMs' pin
  # channel, whose mouth then overflowed.
  if {[llength $dense_strap_macros]} {
    define_pdn_grid -name dense_macros -voltage_domains CORE -macro -cells $dense_strap_macros -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid dense_macros -layer M5 -width $dense_strap_width -spacing 0.072 -pitch 1.08 -offset 0.3
    # The generated vias filled the RAMs' 0.096 um supply bars with M4 pads
    # of that height, an even multiple of M4's width, which the deck forbids
    # (M4.W.3). Arrays of the single-cut via keep that height too, and the
    # rule stays open.
    add_pdn_connect -grid dense_macros -layers {M4 M5} -fixed_vias {VIA45}
    add_pdn_connect -grid dense_macros -layers {M5 M6}
  }
  set others 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $dense_strap_macros} { incr others }
  }
  if {$others} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid macros -layers {M4 M5} -fixed_vias {VIA45}
  }
  pdngen
}

# Top grid: rails and M3 and M6 straps where the top has its own cells, M7
# straps over everything to reach the partitions' M6 pins, and an M8 and M9
# mesh under the 40 um bump grid over the whole die. The partitions' M5 straps
# join the rails with a via stack at every row, whose M4 pads took a third
# of M4's tracks in their gcell column, and the spine's east-west traffic
# overflowed in just those columns. The top's M3 straps take the rails
# with single vias and reach M6 only where they cross an M6 strap.
proc top_grid {} {
  supply_connections
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09 -pitch 10.8 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 2.0
  # The bumps stand on every fourth crossing of each net's M8 and M9
  # straps, 40 um apart. With straps only under the bumps, the drop reached
  # 10% on VSS, and 14% on VDD in the north band that its last strap left
  # out; at a 20 um pitch it was 8%. The straps now stand every 10 um from
  # one edge to the other, as wide as the deck allows wide metal to be.
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M3}
  # one row of cuts on minimum-width M4 and M5: at full size the stack's
  # pads took six M4 tracks where each M3 strap crosses an M6 strap
  add_pdn_connect -grid core -layers {M3 M6} -max_rows 1 -min_width_layers {M4 M5}
  # pdngen's default via arrays break the deck's cut spacing above M6
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  pdngen
}
