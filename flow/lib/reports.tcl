# Stage summary: timing, size and threshold mix

# Standard-cell area (taps and buffers in, fill and decap out) over the core
# less the macros, as the floorplan targets are defined.
proc utilization {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area [expr {$core_area - $macro_area}] [expr {$cell_area / ($core_area - $macro_area)}]]
}

proc report_stage {stage} {
  global build
  set counts [dict create cells 0 registers 0 scan 0 LVT 0 RVT 0 SLVT 0 taps 0 fillers 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    if {[string match FILLER* $name]} { dict incr counts fillers; continue }
    dict incr counts cells
    if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts registers }
    if {[string match SDF* $name]} { dict incr counts scan }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
    }
  }
  lassign [utilization] cell_area free_area share
  set lines {}
  lappend lines [format "stage %s" $stage]
  lappend lines [format "setup_wns_ps %.1f" [worst_slack -max]]
  lappend lines [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  lappend lines [format "hold_wns_ps %.1f" [worst_slack -min]]
  global corners
  if {[llength $corners] > 1} {
    foreach view $corners {
      lappend lines [format "setup_wns_ps_%s %.1f" $view [worst_slack -max -corner $view]]
      lappend lines [format "setup_tns_ps_%s %.1f" $view [total_negative_slack -max -corner $view]]
      lappend lines [format "hold_wns_ps_%s %.1f" $view [worst_slack -min -corner $view]]
      lappend lines [format "hold_tns_ps_%s %.1f" $view [total_negative_slack -min -corner $view]]
    }
  }
  dict for {key value} $counts { lappend lines "$key $value" }
  lappend lines [format "slvt_share %.3f" [expr {[dict get $counts SLVT] / double(max(1, [dict get $counts cells]))}]]
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "free_core_um2 %.1f" $free_area]
  lappend lines [format "utilization %.3f" $share]
  set file [open $build/$stage.summary w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
