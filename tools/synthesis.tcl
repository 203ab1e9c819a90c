# Synthesis of one level: gatesyn tools/synthesis.tcl TOP OUT SDC RTL PACKAGE [BLACKBOX ..]
lassign $argv top out sdc rtl package
set blackboxes [lrange $argv 5 end]
file mkdir $out

set threads 8
if {[info exists env(FLOW_THREADS)]} { set threads $env(FLOW_THREADS) }
set_thread_count $threads

# libraries: slow corner, three thresholds, macros last
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Cells that later steps can't use: DFFHQx4 has no scan twin, scan flops and
# clock gates are placed by the flow or the RTL, and the thin xp cells crowd
# ASAP7's pin access.
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers stay as written and store the value the RTL names, so that the
# sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top's output FIFO (nine 512-bit entries) is meant to be flops.
set_memory_limit 8192

# Synthesis sees 5% more late derate than the layout, to leave room for
# placement and the clock tree.
set_layout_estimate -figures {derate 0.05}

# one module a file, so the rest of the level is found by name
set options [list -top $top -library_dir $rtl]
# a derivative's defines (RTL_DEFINES), such as DDE_LANE_RATE=2
if {[info exists env(RTL_DEFINES)]} {
  foreach define $env(RTL_DEFINES) { lappend options -define $define }
}
foreach module $blackboxes { lappend options -blackbox $module }
read_rtl {*}$options $package $rtl/$top.sv

read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
