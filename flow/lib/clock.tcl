# Clock tree procedures shared by the levels

# Clock pins of the macros, as {instance pin net} triples, taken off their
# nets. Partitions stay on the tree, which balances them by the insertion
# delay that their timing views give.
proc detach_macro_clocks {} {
  global partitions
  sta::worst_slack_cmd max
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $partitions} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
      lappend detached [list $inst [[$iterm getMTerm] getName] $net]
      $iterm disconnect
    }
  }
  puts "macro clock pins detached: [llength $detached]"
  return $detached
}

# Each macro gets a clock buffer of its own, hung on the tree levels above
# the leaf buffer of its nearest register. A macro clock pin loads as much
# as 50 flops, so that buffer is slower than a leaf, and on a leaf net the
# macro came 50 ps late.
proc attach_macro_clocks {detached master levels} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set at [string last / $name]
    set inst [$block findInst [string range $name 0 $at-1]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [string range $name $at+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sinks [list {*}[lrange [$iterm getAvgXY] 1 2] [$iterm getNet]]
  }
  if {![llength $sinks]} { error "no register clock pins to hang the macros on" }

  set pins_of [dict create]
  foreach item $detached {
    lassign $item inst name
    dict lappend pins_of $inst $name
  }
  dict for {inst names} $pins_of {
    lassign [lrange [[$inst findITerm [lindex $names 0]] getAvgXY] 1 2] x y
    set best_distance inf
    foreach sink $sinks {
      lassign $sink sx sy net
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} { set best_distance $distance; set leaf $net }
    }
    set feed $leaf
    for {set level 0} {$level < $levels} {incr level} {
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "[$feed getName] has no buffer driving it" }
      set feed [[$driver findITerm A] getNet]
    }
    # plain characters only: a backslash from an escaped name breaks SPEF
    regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ label
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_$label]
    set net [odb::dbNet_create $block clknet_macro_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach name $names { [$inst findITerm $name] connect $net }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s on %s, %d levels above %s, %.1f um from its nearest register" [$inst getName] [join $names ,] \
      [$feed getName] $levels [$leaf getName] [expr {$best_distance / double($units)}]]
  }
}

# Mean register insertion delay at each loaded corner, with the earliest and
# latest, as the target for the top's balancing
proc insertion_delay {file} {
  global corners
  set lines {}
  foreach view $corners {
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} continue
      lappend lines [format "%s %s mean_ps %.1f" [get_name $clock] $view [mean_clock_arrival [get_name $clock] $view]]
    }
    with_output_to_variable text { report_clock_latency -corner $view -digits 1 }
    lappend lines $text
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
