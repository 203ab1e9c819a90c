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
  trim_via_pads M4
}

# The generated vias onto the RAMs' 0.096 um supply bars take the bar's
# height for their M4 pads, an even multiple of M4's width, which the deck
# forbids (M4.W.3). Each such via is replaced by a copy whose pad is one
# width shorter at the top, so that it stays on the M4 grid and inside the
# bar, and still encloses the cuts.
proc trim_via_pads {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set trimmed [dict create]
  foreach via [$block getVias] {
    set even 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer && ([$box yMax] - [$box yMin]) % (2 * $width) == 0} { set even 1 }
    }
    if {!$even} continue
    set pad_top 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} { set pad_top [expr {[$box yMax] - $width}] }
    }
    set copy [odb::dbVia_create $block "[$via getName]_trim"]
    foreach box [$via getBoxes] {
      set top [$box yMax]
      if {[$box getTechLayer] eq $layer} { set top $pad_top }
      if {[[$box getTechLayer] getType] eq "CUT" && $top >= $pad_top} {
        error "trim_via_pads: a cut of [$via getName] would leave its $layer_name pad"
      }
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top
    }
    dict set trimmed $via $copy
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![dict exists $trimmed [$sbox getBlockVia]]} continue
        set copy [dict get $trimmed [$sbox getBlockVia]]
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $copy $x $y $shape
        incr count
      }
    }
  }
  if {$count} { puts "trim_via_pads: $count vias with $layer_name pads cut by one width" }
}

# Top grid: rails and M3 and M6 straps where the top has its own cells, M7
# straps over everything to reach the partitions' M6 pins, and an M8 and M9
# mesh under the bump grid over the whole die. The partitions' M5 straps
# join the rails with a via stack at every row, whose M4 pads took a third
# of M4's tracks in their gcell column, and the spine's east-west traffic
# overflowed in just those columns. The top's M3 straps take the rails
# with single vias and reach M6 only where they cross an M6 strap.
#
# Sign-off's drop analysis draws each partition's whole current at the
# middle of each of its M6 supply pins, which lies on the partition's
# vertical centre line. With M7 every 21.6 um the nearest strap was 6.3 um
# away on a lane, and 6.3 um of the lane's 0.288 um pin carried 3.4 mA of
# its share (28 mV of the 41 mV read at the lanes). The M7 straps now
# stand every 5.4 um, and a VSS and VDD pair sits astride the lanes'
# centre line (supply_centre), on which both lane columns fall to within
# 0.02 um. The front end's centre is 0.4 um from a VSS strap.
proc top_grid {} {
  global supply_centre supply_pitch strip_bands
  supply_connections
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  set m3_pitch 10.8
  add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09 -pitch $m3_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # pdngen centres each pair's first strap (VSS) the offset past the
  # core's edge, and the VDD strap one pair pitch (0.928 um) further; the
  # check after pdngen holds both to the line. 0.608 um is the widest M7
  # that is an odd multiple of its minimum width.
  set m7_pitch 5.4
  set core_left [lindex [core_edges] 0]
  set m7_offset [expr {fmod($supply_centre - 0.464 - $core_left, $m7_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.32 -pitch $m7_pitch -offset $m7_offset
  # The bumps stand on every fourth crossing of each net's M8 and M9
  # straps. With straps only under the bumps, the drop reached 10% on VSS,
  # and 14% on VDD in the north band that its last strap left out; at a
  # 20 um pitch it was 8%. The straps stand from one edge to the other, as
  # wide as the deck allows wide metal to be.
  # Sign-off draws each lane's current at the middle of its supply pins, on
  # the lane's centre line. With M9 pairs every 10 um the west lanes' line
  # lay 2.6 um from a bump column and the east lanes' 14 um, since the lane
  # columns stand 3.5 bump pitches apart. The M9 pitch is now a sixteenth
  # of the lane columns' spacing, with a VSS and VDD pair astride both
  # centre lines, so that every fourth pair (35.1 um) carries bumps over
  # both lane columns alike.
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 2.0
  set m9_pitch [expr {$supply_pitch / 16}]
  set m9_offset [expr {fmod($supply_centre - 1.8 - $core_left, $m9_pitch)}]
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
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
  check_centre_strap VSS M7 [expr {$supply_centre - 0.464}]
  check_centre_strap VDD M7 [expr {$supply_centre + 0.464}]
  foreach centre [list $supply_centre [expr {$supply_centre + $supply_pitch}]] {
    check_centre_strap VSS M9 [expr {$centre - 1.8}]
    check_centre_strap VDD M9 [expr {$centre + 1.8}]
  }
  foreach {bottom top} $strip_bands {
    add_strip_straps $bottom $top $m3_pitch 5.4
    add_strip_m6 $bottom $top 1.792
  }
}

proc check_centre_strap {net_name layer_name x} {
  set target [microns $x]
  set nearest 1e9
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set nearest [expr {min($nearest, abs(([$box xMin] + [$box xMax]) / 2 - $target))}]
    }
  }
  if {$nearest > [microns 0.05]} { error "no $net_name strap on $layer_name within 0.05 um of x = $x" }
}

# The edge strips hold the pass-through's register stages, 513 flops each
# and 513 INVx11 in the north strip, over 132 um. Their cells reach the
# grid through the rails and a single-cut stack (41 ohm) from each M3 strap
# down to the one M6 strap of each net that crosses a strip. With an M3
# pair every 10.8 um the north strip read 45 mV, and with every M3 strap
# copied 5.4 um east within the strips, 18 mV. Each strip's M6 straps are
# copied too, 1.792 um towards its middle (28 M6 tracks), which gives each
# M3 strap a second stack. The copies take the vias of their originals.
proc add_strip_straps {bottom top pitch step} {
  set block [ord::get_db_block]
  # straps run on to the outer edge of the rails at the core's edge
  set low [microns [expr {$bottom - 0.05}]]
  set high [microns [expr {$top + 0.05}]]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
        if {[$box yMin] >= $low && [$box yMax] <= $high} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      # copies stop short of the next original pair
      for {set offset [microns $step]} {$offset < [microns [expr {$pitch - 0.5}]]} {incr offset [microns $step]} {
        if {$x2 + $offset > [[$block getCoreArea] xMax]} break
        copy_supply_shapes $net $x1 $y1 $x2 $y2 $offset 0 2
        incr count
      }
    }
  }
  puts "add_strip_straps: $count M3 straps added between y = $bottom and $top um"
}

proc add_strip_m6 {bottom top dy} {
  set block [ord::get_db_block]
  set low [microns $bottom]
  set high [microns $top]
  set middle [expr {($low + $high) / 2}]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        if {[$box yMin] >= $low && [$box yMax] <= $high} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      set shift [microns $dy]
      if {($y1 + $y2) / 2 > $middle} { set shift [expr {-$shift}] }
      if {$y1 + $shift < $low || $y2 + $shift > $high} continue
      copy_supply_shapes $net $x1 $y1 $x2 $y2 0 $shift 3
      incr count
    }
  }
  puts "add_strip_m6: $count M6 straps added between y = $bottom and $top um"
}

# Copies a supply net's wires that lie inside a box, and its vias that
# stand in it, by dx dy (database units). Wires below min_level and vias
# whose bottom layer is below it stay, so rails and their vias are left.
proc copy_supply_shapes {net x1 y1 x2 y2 dx dy min_level} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getRoutingLevel] < $min_level} continue
        lassign [$box getViaXY] x y
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
        lappend shapes [list via $swire $via $x $y [$box getWireShapeType]]
      } else {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] < $min_level} continue
        if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} continue
        lappend shapes [list wire $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind swire via x y type
      odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
    } else {
      lassign $shape kind swire layer xa ya xb yb type
      odb::dbSBox_create $swire $layer [expr {$xa + $dx}] [expr {$ya + $dy}] [expr {$xb + $dx}] [expr {$yb + $dy}] $type
    }
  }
}
