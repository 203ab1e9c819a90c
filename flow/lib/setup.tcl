# Platform, libraries and the level's own settings, for every layout step

set level $::env(LEVEL)
set build $::env(BUILD)/$level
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
source flow/$level/setup.tcl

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

# Liberty of one corner: SS for setup, FF for hold, TT for power
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach partition $partitions {
  read_liberty $::env(BUILD)/$partition/views/${partition}_$corner.lib
}

source flow/lib/checks.tcl
source flow/lib/reports.tcl
