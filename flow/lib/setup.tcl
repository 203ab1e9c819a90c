# Platform, libraries and the level's own settings, for every layout step

set level $::env(LEVEL)
set build $::env(BUILD)/$level

# A derivative keeps the module's name and takes its level files from a
# folder of its own (LEVEL_CONFIG), such as flow/dde_lane_rate2.
set config flow/$level
if {[info exists ::env(LEVEL_CONFIG)]} { set config $::env(LEVEL_CONFIG) }
set platform $::env(FLOW_HOME)/platforms/asap7
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

# defaults that a level's setup may change
set partitions {}
set macro_masters {}
set min_layer M2
set max_layer M6
set clock_min_layer M4
set placement_density 0.60
set scan_chains 2
set setup_margin 30
set hold_margin 10
set case_free_ports {}
set global_route_args {}
set dense_strap_macros {}
set dense_strap_width 0.12
set core_strap_offset 0.3
# the functional SDC of the layout steps; a revision's folder may name
# another, such as C0's clock
set func_sdc constraints/${level}_func.sdc
# spare islands at placement rather than after routing
set spares_at_place 0
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
source $config/setup.tcl

# the stock global-route adjustment unless the level sets its own
if {![info exists layer_adjustments]} { set layer_adjustments [list $min_layer-$max_layer 0.25] }

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/views/$partition.lef
}

# Liberty: SS for setup, FF for hold, TT for power. A step that repairs
# hold loads slow and fast together as named corners. Views and reports
# load one corner alone.
if {![info exists corners]} { set corners [list $corner] }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach view $corners {
  set process [dict get {slow SS fast FF typical TT} $view]
  set scene [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
  foreach vt {L R SL} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$scene $platform/lib/NLDM/$master.lib
  }
  foreach partition $partitions {
    read_liberty {*}$scene $::env(BUILD)/$partition/views/${partition}_$view.lib
  }
}

source flow/lib/checks.tcl
source flow/lib/reports.tcl
