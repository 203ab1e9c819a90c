# D1: the register change in metal alone, on D0's routed top
#
# Nothing is placed, sized or removed. Spare gates near the registers are
# taken off their tie and wired into the logic, and only the nets that the
# change touches are routed again. The router moves the wires of
# neighbouring nets as it likes, so in this scratch session every other
# net is turned into special wiring that it must leave alone, and the new
# wiring is spliced into D0's DEF afterwards (scripts/splice_def.py).
set corners {slow fast}
source flow/lib/setup.tcl
set start $::env(START_BUILD)/$level/final
set sdc constraints/${level}_func_c0.sdc
file mkdir $build

read_def $start/$level.def
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set library [ord::get_db]

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { error "no instance $name" }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$name/$pin is not connected" }
  return $net
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach one $insts {
    set box [$one getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Registers of the change
set page_flop {count_page_q$_SDFF_PP0_}
set error_flop {count_error_q$_SDFF_PP0_}
set read_flops [list {u_apb.read_return[0]$_DFFE_PP_} {u_apb.read_return[1]$_DFFE_PP_}]
set index_flops [list {u_apb.hold_word[0]$_DFFE_PP_} {u_apb.hold_word[1]$_DFFE_PP_} {u_apb.hold_word[2]$_DFFE_PP_}]

# The read enable of the register file's return word is the AND3 that
# synthesis built from the bridge's request, acknowledge, direction and
# reset. It is found by name, and its inputs are checked, so that a
# different netlist stops the ECO here.
set enable_gate _29942_
set enable_inputs [list {u_apb.core_ack$_DFF_P_} {u_apb.hold_write$_DFFE_PP_}]
if {![string match AND3* [[[inst $enable_gate] getMaster] getName]]} { error "$enable_gate is no AND3" }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# the enable gate's A and B come from the acknowledge and direction flops,
# through buffers at most
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set name [driver_of $net]
    if {$name eq ""} { return "" }
    set master [[[inst $name] getMaster] getName]
    if {[string match SDF* $master]} { return $name }
    if {![string match BUF* $master]} { return "" }
    set net [pin_net $name A]
  }
  return ""
}
foreach pin {A B} flop $enable_inputs {
  set found [source_flop [pin_net $enable_gate $pin]]
  if {$found ne $flop} { error "$enable_gate/$pin comes from '$found', not $flop" }
}

# Timing before, on D0's extraction
foreach view $corners { read_spef -corner $view $start/$level.spef }
read_constraints $sdc
foreach view $corners { read_spef -corner $view $start/$level.spef }
proc report_change {file} {
  global page_flop read_flops
  set out [open $file w]
  foreach view {slow fast} {
    foreach flop [list $page_flop {*}$read_flops] {
      foreach delay {max min} {
        with_output_to_variable text {
          report_checks -path_delay $delay -corner $view -to [get_pins "$flop/D"] -format full_clock_expanded -fields {cap slew fanout} -digits 1
        }
        puts $out $text
      }
    }
  }
  close $out
}
report_change $build/eco_paths_before.rpt

# Spares by distance from a point
proc spares_near {point kind} {
  global taken
  lassign $point x y
  set found {}
  foreach one [[ord::get_db_block] getInsts] {
    set name [$one getName]
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" $name] || [dict exists $taken $name]} continue
    set box [$one getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    lappend found [list $distance $one]
  }
  if {![llength $found]} { error "no free spare $kind" }
  return [lindex [lsort -real -index 0 $found] 0 1]
}

set taken [dict create]
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# A spare leaves its tie
proc take {point kind} {
  global taken
  set spare [spares_near $point $kind]
  dict set taken [$spare getName] $spare
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    touch $net
    $iterm disconnect
  }
  return $spare
}

proc wire {net spare pin} {
  [$spare findITerm $pin] connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# move a register's D input to a new net
proc feed {flop net} {
  set iterm [[inst $flop] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The copy of a signal nearest a point: the net itself or one behind its
# buffers, whichever has a load closest to the point, so that a spare taps
# the signal where it already runs.
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance 1e18
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets one]
    foreach iterm [$one getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set box [$load getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $one
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $best
}

# PAGE_COUNT: the page event is registered only without the error event
set point [centre [list [inst $page_flop] [inst $error_flop]]]
set page_event [pin_net $page_flop D]
set error_event [nearest_copy [pin_net $error_flop D] $point]
set inverter [take $point inv]
set gate [take $point and2]
set error_low [new_net eco_d1_error_n]
set good_page [new_net eco_d1_good_page]
wire $error_event $inverter A
wire $error_low $inverter Y
wire $page_event $gate A
wire $error_low $gate B
wire $good_page $gate Y
feed $page_flop $good_page

# ID: bits 0 and 1 of the return word flip when the read enable meets
# index 0. The index flops give their complement (QN), so all three low
# is an AND of the QNs.
set point [centre [lmap name $read_flops { inst $name }]]
set index_low [lmap name $index_flops { nearest_copy [pin_net $name QN] $point }]
set enable [nearest_copy [pin_net $enable_gate Y] $point]
set low_pair [take $point and2]
set high_pair [take $point and2]
set id_read [take $point nand2]
set bit0_gate [take $point and2]
set bit1_inverter [take $point inv]
set bit1_gate [take $point nand2]
set index_01 [new_net eco_d1_index_01_zero]
set index_2_read [new_net eco_d1_index_2_zero_read]
set id_read_n [new_net eco_d1_id_read_n]
set bit0 [new_net eco_d1_return_0]
set bit1_n [new_net eco_d1_return_1_n]
set bit1 [new_net eco_d1_return_1]
set old_bit0 [pin_net [lindex $read_flops 0] D]
set old_bit1 [pin_net [lindex $read_flops 1] D]
wire [lindex $index_low 0] $low_pair A
wire [lindex $index_low 1] $low_pair B
wire $index_01 $low_pair Y
wire [lindex $index_low 2] $high_pair A
wire $enable $high_pair B
wire $index_2_read $high_pair Y
wire $index_01 $id_read A
wire $index_2_read $id_read B
wire $id_read_n $id_read Y
wire $old_bit0 $bit0_gate A
wire $id_read_n $bit0_gate B
wire $bit0 $bit0_gate Y
wire $old_bit1 $bit1_inverter A
wire $bit1_n $bit1_inverter Y
wire $bit1_n $bit1_gate A
wire $id_read_n $bit1_gate B
wire $bit1 $bit1_gate Y
feed [lindex $read_flops 0] $bit0
feed [lindex $read_flops 1] $bit1

# Spares taken and nets touched, for the records and the frozen check
set out [open $build/eco_spares.tsv w]
puts $out "spare\tmaster\tx_um\ty_um"
set units [$block getDbUnitsPerMicron]
dict for {name spare} $taken {
  lassign [$spare getLocation] x y
  puts $out [format "%s\t%s\t%.3f\t%.3f" $name [[$spare getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
close $out
set out [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out
puts "spares taken: [dict size $taken], nets touched: [dict size $touched]"

# Hold every other net
# Each untouched net's wiring becomes special wiring of the same shapes,
# which the router treats as fixed.
set shape [odb::dbShape]
set shape_walk [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wiring [$net getWire]
  if {$wiring eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shape_walk begin $wiring
  while {[$shape_walk next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wiring
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held"

# Route the change
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -allow_congestion
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
set markers [route_violations $build/eco_drc.rpt]
if {$markers} { error "$markers routing violations after the change's detailed route" }
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
if {$antennas} { error "$antennas antenna violations after the change's detailed route" }

# The touched nets' new wiring, for the splice
write_def $build/eco_routed.def
