# Checks that stop a step: constraints, macros and supplies

# Reads an SDC and fails on any name that matches nothing.
proc read_constraints {sdc} {
  with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  set misses [regexp -all -line {not found} $text]
  if {$misses} {
    error "$sdc: $misses constraint targets match nothing"
  }
}

# Every endpoint constrained, no unclocked register, no loop.
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose }
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup is not clean"
  }
  puts "check_setup clean"
}

# Macros placed and fixed inside the core, on the manufacturing grid and
# clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges ox1 oy1 ox2 oy2
      lassign $edges x1 y1 x2 y2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $edges
  }
  if {$faults} { error "$faults macro placement faults" }
  puts "macros legal: [expr {[llength $boxes] / 2}]"
}

# Every supply pin of every instance on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
  puts "supply pins connected"
}

# Markers in the router's violation report
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Overflow from the global router's final congestion table
proc route_overflow {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
    error "no congestion table in the global route's report"
  }
  return $overflow
}
