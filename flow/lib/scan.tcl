# Scan insertion by database edits: ASAP7 has no scan commands in the flow,
# so plain flops are swapped for SDFH after the floorplan and the chains are
# stitched by location after the first global placement.

# Flops that stay off the chains: the first stage of every synchronizer.
# reset_sync's flops have an asynchronous clear and are never swapped.
proc off_chain {inst} {
  string match *.stage_first* [$inst getName]
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
    if {[off_chain $inst]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    # The scan flop has two more pins, so the cell is made anew under the
    # same name with the same nets.
    set flop [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $flop]
    if {$group ne "NULL"} { $group addInst $inst }
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan flops swapped in: $swapped"
  return $swapped
}

# The clock port that reaches a register, through buffers and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Net of a port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_net"]
    $port connect $net
  }
  return $net
}

# The output port gets a net of its own, away from the tie cell that held it
# low. Cells left driving nothing are removed.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  set net [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_chain"]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} break
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  return $net
}

# Stitches each domain's scan flops into its chains. chains is a list of
# {clock_port {scan_in_port scan_out_port} ..}, and edge is the side of the
# block that holds the scan ports. Each chain takes a slice of the flops
# across that edge and runs out from the edge and back in rows of band um,
# so that both of its ends lie near the ports.
proc stitch_scan_chains {chains edge {band 10.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_source $inst] $inst
  }
  foreach {clock ports} $chains {
    if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
    set placed {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      switch $edge {
        bottom { set depth [expr {$y - [$die yMin]}]; set across $x }
        top { set depth [expr {[$die yMax] - $y}]; set across $x }
        left { set depth [expr {$x - [$die xMin]}]; set across $y }
        right { set depth [expr {[$die xMax] - $x}]; set across $y }
      }
      lappend placed [list $across $depth $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set count [llength $ports]
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $ports $chain] scan_in scan_out
      set slice [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $slice] / 2}]
      set order {}
      foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] way {out in} {
        set rows {}
        foreach item $part {
          lassign $item across depth inst
          set row [expr {int($depth / ($band * $units))}]
          lappend rows [list [expr {$way eq "out" ? $row : -$row}] [expr {$row % 2 ? -$across : $across}] $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { lappend order [lindex $item 2] }
      }

      set net [port_net $scan_in]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $net
        }
      }
      set out [free_output_port $scan_out]
      # the last flop's QN net also drives the port, through a buffer
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $scan_out]_buffer"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      lassign [[lindex $order end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "chain $scan_in -> $scan_out on $clock: [llength $order] flops"
    }
  }
}
