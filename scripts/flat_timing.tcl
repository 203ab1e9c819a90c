# Flat timing of one mode at one corner, with a SPEF for each partition copy

set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set macros $::env(FLAT_MACROS)
set parasitics $::env(FLAT_PARASITICS)
set out $::env(FLAT_OUT)
file mkdir $out

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Liberty of this corner alone, because a session with several corners
# mixes their delays. The SRAM macros have one typical view for every corner.
foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $top

# partition copies, instance and module in pairs
set copies $::env(FLAT_COPIES)

# Instances without a Liberty cell are timed as empty boxes. Fill and tap
# cells have no signal pins and may stay so. Any other is unlinked.
set link [open $out/link.tsv w]
set leaves 0
set physical 0
foreach cell [get_cells -hier *] {
  if {![$cell is_leaf]} continue
  incr leaves
  if {[$cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    puts $link "unlinked\t[get_full_name $cell]\t[get_property $cell ref_name]"
  } else {
    incr physical
  }
}
puts $link "leaves\t$leaves"
puts $link "physical\t$physical"
dict for {instance module} $copies {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [$cell is_leaf]} {
    puts $link "unlinked\t$instance\t$module"
  } else {
    puts $link "copy\t$instance\t$module"
  }
}
close $link

# parasitics of the top and of each copy
proc read_parasitics {} {
  read_spef [dict get $::parasitics $::top]
  dict for {instance module} $::copies {
    read_spef -path $instance [dict get $::parasitics $module]
  }
}

read_parasitics

# constraints
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# The partitions' own SDCs derate their SRAM macros by 10%, since the macros
# have a typical view only. The top has no macro of its own and leaves them
# at 5%, so the flat session sets the partitions' derates again.
foreach macro $macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# check types
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals, after which a net keeps its reduced load
# model. Reading the parasitics again brings in the SDC's port loads.
read_parasitics

# worst slack
with_output_to_variable slack {
  report_units
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -max -digits 4
  report_tns -min -digits 4
}
set file [open $out/slack.rpt w]
puts -nonewline $file $slack
close $file

# worst paths
set fields {slew cap input_pins nets fanout}
report_checks -path_delay max -sort_by_slack -format json > $out/setup.json
report_checks -path_delay min -sort_by_slack -format json > $out/hold.json
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields $fields -digits 4 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields $fields -digits 4 > $out/hold.rpt

# connectivity and constraints
check_setup -verbose > $out/check_setup.rpt
report_floating_nets -verbose > $out/floating.rpt

# Parasitic annotation
# Drivers are counted by the copy that holds them. An unannotated driver
# alone on its net (an adder's unused carry output) does not count as a miss.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $out/annotation.rpt w]
puts -nonewline $file $annotation
close $file

proc holder {name} {
  foreach instance [dict keys $::copies] {
    if {[string first $instance/ $name] == 0} { return $instance }
  }
  return $::top
}

set drivers [dict create $::top 0]
dict for {instance module} $copies { dict set drivers $instance 0 }
set missing $drivers
set loaded $drivers
foreach pin [get_pins -hier * -filter "direction == output && is_hierarchical == false"] {
  dict incr drivers [holder [get_full_name $pin]]
}
dict incr drivers $top [llength [all_inputs]]
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set instance [holder $name]
  dict incr missing $instance
  set net [get_nets -quiet -of_objects $pin]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
    dict incr loaded $instance
  }
}
set file [open $out/annotation.tsv w]
dict for {instance count} $drivers {
  puts $file "$instance\t$count\t[dict get $missing $instance]\t[dict get $loaded $instance]"
}
close $file

# Port slacks
# A port is timed at its partition's side: the loads of an input, the
# driver of an output. The same pins are read in the partition's own
# session and in the flat one, so the two slacks compare directly.
proc lower {slack other} {
  if {$slack eq "INF"} { return $other }
  if {$other eq "INF"} { return $slack }
  expr {min($slack, $other)}
}

proc port_slacks {net direction} {
  set setup INF
  set hold INF
  set found 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
    if {[get_property $pin direction] ne $direction} continue
    if {[llength [get_property $pin clocks]]} { return {} }
    incr found
    set setup [lower [get_property $pin slack_max] $setup]
    set hold [lower [get_property $pin slack_min] $hold]
  }
  if {!$found} { return [list - -] }
  return [list $setup $hold]
}

set file [open $out/ports.tsv w]
if {[dict size $copies]} {
  dict for {instance module} $copies {
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin name]
      set direction [get_property $pin direction]
      set slacks [port_slacks [get_nets -quiet $instance/$port] $direction]
      if {[llength $slacks]} {
        puts $file [join [list $instance $port $direction {*}$slacks] \t]
      }
    }
  }
} else {
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slacks [port_slacks [get_nets -quiet -of_objects $port] $direction]
    if {[llength $slacks]} {
      puts $file [join [list - $name $direction {*}$slacks] \t]
    }
  }
}
close $file

# Boundary paths
# A path that leaves a partition and then passes a partition input has
# crossed the top's logic on the way.
if {[dict size $copies]} {
  set top_registers {}
  set partition_registers {}
  foreach register [all_registers -cells] {
    if {[holder [get_full_name $register]] eq $top} {
      lappend top_registers $register
    } else {
      lappend partition_registers $register
    }
  }
  set partition_inputs {}
  set partition_outputs {}
  foreach instance [dict keys $copies] {
    lappend partition_inputs {*}[get_pins -filter "direction == input" $instance/*]
    lappend partition_outputs {*}[get_pins -filter "direction == output" $instance/*]
  }
  set top_starts [concat $top_registers [all_inputs -no_clocks]]
  set top_ends [concat $top_registers [all_outputs]]

  # A partition's output can drive another's input with no cell between,
  # and two -through lists on one pin find no path, so paths between
  # partitions are taken by the input pin alone.
  set crossings [dict create \
    top_to_partition [list -from $top_starts -through $partition_inputs] \
    partition_to_top [list -from $partition_registers -through $partition_outputs -to $top_ends] \
    partition_to_partition [list -from $partition_registers -through $partition_inputs -to $partition_registers]]
  dict for {crossing selection} $crossings {
    foreach {check delay} {setup max hold min} {
      report_checks {*}$selection -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -format json > $out/${crossing}_$check.json
      report_checks {*}$selection -path_delay $delay -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 4 > $out/${crossing}_$check.rpt
    }
  }
}

# Reset assertion paths
# A reset pin reaches its gated port through a reset_sync flop's
# asynchronous clear (RESETN to QN), a preset or clear arc that the timer
# leaves out of its graph unless sta_preset_clear_arcs_enabled is set. The
# reports above are taken without it, as sign-off takes them. Each path is
# asked for once before the switch and once after, to show that the switch
# is what times it.
if {[info exists ::env(FLAT_RESET_PATHS)]} {
  foreach {start end} $::env(FLAT_RESET_PATHS) {
    report_checks -from [get_ports $start] -to [get_ports $end] -path_delay max \
      -format json > $out/reset_${end}_unswitched.json
  }

  # The JSON report rounds to four digits, so the figures are written
  # apart, in seconds, from the path ends themselves.
  set ::sta_preset_clear_arcs_enabled 1
  set file [open $out/reset_figures.tsv w]
  foreach {start end} $::env(FLAT_RESET_PATHS) {
    report_checks -from [get_ports $start] -to [get_ports $end] -path_delay max -format json > $out/reset_$end.json
    report_checks -from [get_ports $start] -to [get_ports $end] -path_delay max \
      -format full_clock_expanded -fields $fields -digits 4 > $out/reset_$end.rpt
    foreach path_end [find_timing_paths -from [get_ports $start] -to [get_ports $end] -path_delay max] {
      puts $file [join [list $end [$path_end data_arrival_time] [$path_end data_required_time] \
        [$path_end margin] [$path_end slack]] \t]
    }
  }
  close $file

  set file [open $out/reset_clocks.tsv w]
  foreach clock [all_clocks] {
    puts $file "[get_name $clock]\t[sta::time_ui_sta [get_property $clock period]]"
  }
  close $file
}
