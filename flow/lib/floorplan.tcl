# Floorplan procedures shared by the levels

proc block {} { ord::get_db_block }

proc microns {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }

proc core_edges {} {
  set core [[block] getCoreArea]
  set units [expr {double([[block] getDbUnitsPerMicron])}]
  list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] \
       [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]
}

# Instances of one master, in name order.
proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

# Puts a macro's lower-left corner at x y (um), snapped down to the site
# grid across and to the M4 track pitch upward, and fixes it. Every
# fakeram and fakeregfile pin is an M4 bar centred 0.012 um above a
# multiple of 0.048 um from the macro's origin, so on the row grid they fall
# between tracks and the router finds no way in.
proc place_fixed {inst x y orient} {
  set site_width 0.054
  set track_pitch 0.048
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / $track_pitch + 1e-6) * $track_pitch}]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[block] getDbUnitsPerMicron])} }

# Ports whose names match any of the patterns.
proc ports_matching {patterns} {
  set found {}
  foreach port [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} { lappend found [$port getName]; break }
    }
  }
  return $found
}

# Instances whose names match, in name order.
proc instances_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Keeps the instances inside a box (um); other cells may share it.
proc keep_in_box {name insts x1 y1 x2 y2} {
  if {![llength $insts]} { error "$name: no instances to keep" }
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [microns $x1] [microns $y1] [microns $x2] [microns $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "$name: [llength $insts] instances"
  return [llength $insts]
}
