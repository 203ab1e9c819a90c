# scheat_dde: the top's own delay on the page input into the front end

# Page input into the front end
# In A0 and B0 flat timing found the page input reaching 36 of the front
# end's pins up to 1.5 ps at FF ahead of the front end's mean clock arrival,
# from which its zero hold budget counts. Each such pin is driven straight by its port's
# input buffer (BUFx2 LVT), and an RVT buffer arrives 2.1 ps later at FF
# and costs about 9 ps of the 140 ps or more of setup slack through it.
# Every page-input buffer that drives the front end goes to RVT.
proc slow_page_input {} {
  set block [ord::get_db_block]
  set slower_count 0
  set swapped 0
  foreach iterm [[$block findInst u_front] getITerms] {
    if {![string match s_axis_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set buffer [$other getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^(BUFx[0-9]+)_ASAP7_75t_(L|R)$} $master -> size flavour]} continue
      set input [[$buffer findITerm A] getNet]
      if {![llength [$input getBTerms]]} continue
      # repair may have chosen RVT already
      if {$flavour eq "L"} {
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
        incr swapped
      }
      incr slower_count
    }
  }
  puts "page input: $swapped input buffers into the front end swapped to RVT, $slower_count RVT in all"
  if {$slower_count < 256} { error "only $slower_count page-input buffers found" }
}
