source flow/scheat_dde/eco.tcl

# Page input into the front end
# E0's top is laid out anew, and the flow's extraction read its page input
# reaching 27 of the front end's pins up to 1.1 ps at FF ahead of the zero
# hold budget, as A0's did, so it gets C0's RVT input buffers. With them,
# flat timing on sign-off's extraction still read 21 pins up to 1.0 ps
# short, while the least setup margin over the budget at those pins was
# 45.8 ps at SS. So every page-input pin of the front end also gets an RVT
# buffer of its own beside the pin, about 8 ps later at FF.
source flow/scheat_dde/page_input.tcl

proc delay_page_input {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach iterm [[$block findInst u_front] getITerms] {
    if {![string match s_axis_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_front/[[$iterm getMTerm] getName]] \
      -location $location -buffer_name page_hold -net_name page_hold
    incr count
  }
  puts "page input: $count front-end pins behind a buffer of their own"
  if {$count < 256} { error "only $count page-input pins of the front end found" }
}

# Lane outputs under the zero hold budget
# Flat timing of this layout on the flow's extraction read two lane outputs
# reaching the top's registers up to 1.8 ps at FF before the budget allows,
# u_lane3/drain_data[134] and u_lane0/tot_first. The first gate after
# drain_data[134], an entry mux of the output FIFO, goes to RVT, which is
# about 2 ps slower at FF. The gates after tot_first, the total FIFO's entry
# muxes, are RVT already (1.3 ps short with them), so the net gets a buffer
# in front of them, which its 397 ps of setup margin at SS easily pays for.
proc slow_lane_outputs {} {
  set block [ord::get_db_block]
  set swapped 0
  set net [[[$block findInst u_lane3] findITerm {drain_data[134]}] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    if {![regexp {^(.+)_ASAP7_75t_L$} [[$gate getMaster] getName] -> cell]} continue
    $gate swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    incr swapped
  }
  if {$swapped != 1} { error "$swapped gates after u_lane3/drain_data\[134\] swapped, one expected" }

  set net [[[$block findInst u_lane0] findITerm tot_first] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
  }
  set count [llength $loads]
  if {!$count} { error "u_lane0/tot_first drives no gate" }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {$sum_x / $count / double($units)}] [expr {$sum_y / $count / double($units)}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
    -buffer_name lane_hold -net_name lane_hold]
  puts "lane outputs: one gate after u_lane3/drain_data\[134\] swapped to RVT, [$buffer getName] in front of $count gates after u_lane0/tot_first"
}

# Nets over the slew limit
# Two pass-through first-stage outputs also feed the scan chain's next flop,
# 95 um away in the spine, and read 345 and 329 ps of slew at SS on the
# routed database, over Liberty's 320. A signal net that the flow may change
# and that reads over eco_kept_slew gets a buffer beside its driver for its
# far load. Half way down the wire, the flop still drove its INVx11 and
# 46 um of wire, at 328 ps.
proc buffer_slow_nets {} {
  global eco_kept_slew eco_kept_buffer
  set block [ord::get_db_block]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set worst 0
    set far {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set far $pin
      }
    }
    if {$worst > $eco_kept_slew} { lappend slow [list $net $worst $far] }
  }
  foreach item $slow {
    lassign $item net worst pin
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend driver [$iterm getInst] }
    }
    if {[llength $driver] != 1} { error "net [$net getName] over the slew has [llength $driver] drivers" }
    set from [[lindex $driver 0] getBBox]
    set units [$block getDbUnitsPerMicron]
    set x [expr {[$from xMin] / double($units)}]
    set y [expr {[$from yMin] / double($units)}]
    set buffer [insert_buffer -buffer_cell $eco_kept_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name slew_fix -net_name slew_fix]
    puts [format "net %s reads %.1f ps of slew at %s: %s at (%.1f, %.1f)" [$net getName] $worst [get_full_name $pin] [$buffer getName] $x $y]
  }
  puts "slew: [llength $slow] nets over [format %.0f $eco_kept_slew] ps buffered"
}

proc level_edits {} {
  buffer_slow_nets
  slow_page_input
  delay_page_input
  slow_lane_outputs
}
