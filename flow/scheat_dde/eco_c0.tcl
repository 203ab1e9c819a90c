# scheat_dde C0 timing ECO: limits and margins

# at most 3% of B0's standard cells moved and 5% added or resized
set eco_move_share 0.03
set eco_change_share 0.05

# On the first B0 trial, on the partitions' B0 views, sign-off read setup
# 5.0 ps above the ECO's own timing and hold 0.4 ps below it. Setup is
# repaired to 10 ps, and hold keeps the layout's own margin.
set eco_setup_margin 10
set eco_hold_margin $hold_margin
set eco_swap_rounds 16

# Page input into the front end
# In A0 and B0 flat timing found the page input reaching 36 of the front
# end's pins up to 1.5 ps at FF ahead of the front end's mean clock arrival,
# from which its zero hold budget counts. Each such pin is driven straight by its port's
# input buffer (BUFx2 LVT), and an RVT buffer arrives 2.1 ps later at FF
# and costs about 9 ps of the 140 ps or more of setup slack through it.
# Every page-input buffer that drives the front end goes to RVT.
proc level_edits {} {
  set block [ord::get_db_block]
  set slower_count 0
  foreach iterm [[$block findInst u_front] getITerms] {
    if {![string match s_axis_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set buffer [$other getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^(BUFx[0-9]+)_ASAP7_75t_L$} $master -> size]} continue
      set input [[$buffer findITerm A] getNet]
      if {![llength [$input getBTerms]]} continue
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
      incr slower_count
    }
  }
  puts "page input: $slower_count input buffers into the front end swapped to RVT"
  if {$slower_count < 256} { error "only $slower_count page-input buffers found" }
}
