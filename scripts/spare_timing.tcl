# Slack of one partition at one corner in its own session, through given nets and at given ports

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SPARE_CORNER)
set level $::env(SPARE_LEVEL)
set out $::env(SPARE_OUT)
set macros $::env(SPARE_MACROS)

# technology and cells, this corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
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

read_verilog $::env(SPARE_NETLIST)
link_design $level
read_spef $::env(SPARE_SPEF)

# constraints as in the partition's own sign-off session
set ::clock_tree_built 1
source $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPARE_SPEF)

set file [open $out/nets.tsv w]
puts $file "net\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach name $::env(SPARE_NETS) {
  set net [get_nets -quiet $name]
  foreach check {max min} {
    set paths [expr {$net eq "" ? {} : [find_timing_paths -through $net -path_delay $check]}]
    if {![llength $paths]} {
      puts $file "$name\t$check\t-\t-\t-"
      continue
    }
    set path [lindex $paths 0]
    puts $file [format "%s\t%s\t%.2f\t%s\t%s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file

# the port paths in full, for their reference register and pessimism removal
foreach port $::env(SPARE_PORTS) {
  foreach check {max min} {
    report_checks -to [get_ports $port] -path_delay $check -format full_clock_expanded -digits 2 > $out/port_${port}_$check.rpt
  }
}
