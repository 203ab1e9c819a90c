# Placement regions after repair
#
# Repair and the tree builder put a new buffer into its driver's group, so a
# buffer that serves loads far from a box was dragged into it by detailed
# placement (185 um at the top). A cell that is in no group but lies in a
# box was pushed out of it. Ahead of each detailed placement, every group
# member outside its region leaves the group, and every free cell inside a
# box joins that box's group, so that detailed placement moves neither far.
proc settle_regions {} {
  set block [ord::get_db_block]
  set group_of [dict create]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} { dict set group_of [$region getName] $group }
  }
  if {![dict size $group_of]} { return }
  set boxes {}
  foreach region [$block getRegions] {
    if {![dict exists $group_of [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside ""
    foreach item $boxes {
      lassign $item name x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside $name; break }
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      if {[$group getRegion] eq "NULL" || [[$group getRegion] getName] eq $inside} continue
      $group removeInst $inst
      incr released
      set group NULL
    }
    if {$inside ne ""} {
      [dict get $group_of $inside] addInst $inst
      incr joined
    }
  }
  puts "regions: $released cells left their group, $joined joined the group of the box they stand in"
}
