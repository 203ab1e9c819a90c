# One hand-off level timed at one corner with one SDC, in a fresh sta session

set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF typical TT} $::env(CHECK_CORNER)]
set spef $::env(CHECK_SPEF)
set report [open $::env(CHECK_REPORT) w]

# kit cells, then the level's macros or partitions
foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The flow's files choose their reference pins from the clock arrivals, so
# they are read on the wires, after the tree's flag. The hand-off file
# needs neither.
set flow [expr {$::env(CHECK_KIND) eq "flow"}]
if {$flow} {
  set ::clock_tree_built 1
  read_spef $spef
}

# Every line that read_sdc prints is kept, and a warning fails the check.
set text ""
set failed [catch {with_output_to_variable text { read_sdc $::env(CHECK_SDC) }} result]
foreach line [split [string trim $text] \n] {
  if {$line ne ""} { puts $report "read_sdc $line" }
}
if {$failed || $result ne ""} {
  puts $report "error [string map {\n " "} $result]"
}
if {!$flow} {
  read_spef $spef
}

# the constraints as the timer holds them, for a comparison line by line
write_sdc -no_timestamp -digits 4 $::env(CHECK_CONSTRAINTS)

# inputs that drive no pin
foreach port [all_inputs] {
  set loads {}
  foreach net [get_nets -quiet [get_full_name $port]] {
    foreach pin [get_pins -quiet -of_objects $net] { lappend loads $pin }
  }
  if {![llength $loads]} { puts $report "unread_input [get_full_name $port]" }
}

with_output_to_variable units { report_units }
regexp -line {^\s*time\s+(\S+)$} $units -> time_unit
puts $report "time_unit $time_unit"
puts $report "setup [worst_slack -max]"
puts $report "hold [worst_slack -min]"

with_output_to_variable text { check_setup -verbose }
foreach line [split [string trim $text] \n] {
  if {$line ne ""} { puts $report "check_setup $line" }
}
puts $report "end"
close $report
