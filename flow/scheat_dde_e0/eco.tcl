source flow/scheat_dde/eco.tcl

# Page input into the front end
# E0's top is laid out anew, and the flow's extraction read its page input
# reaching 27 of the front end's pins up to 1.1 ps at FF ahead of the zero
# hold budget, as A0's did, so it gets C0's RVT input buffers.
source flow/scheat_dde/page_input.tcl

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

proc level_edits {} {
  slow_page_input
  slow_lane_outputs
}
