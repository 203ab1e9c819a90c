# Partition constraints shared by dde_lane and dde_front. The mode file sets
# period (ps), scan_shift and the budget table before sourcing this one.

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable is held in each mode: off in func, on in shift
set_case_analysis $scan_shift [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk rst_n}} { lappend data_inputs $port }
}
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk rst_n}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Partition ports
# Every port is registered on both sides. In functional mode the budget
# table that the mode file reads gives each interface's delay outside the
# partition, in ns and the same at either clock; the partition's own path
# gets the rest of the cycle. In scan shift the top gives each of its own
# ports 40% of the period, so every partition port counts 60% as outside.
# The least delay outside is taken as zero, so the partition holds its own
# hold margin at every port.
set outside [at_mean_arrival core_clk]
set budgeted {}
foreach {names direction external} $budgets {
  if {$scan_shift} { set external [expr {0.6 * $period / 1000.0}] }
  foreach name $names {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} { error "budget for $name: no such port" }
    foreach port $ports {
      if {[get_property $port direction] ne $direction} { error "budget for $name: [get_full_name $port] is not an $direction" }
      lappend budgeted [get_full_name $port]
    }
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max [expr {$external * 1000.0}] $ports
      set_input_delay {*}$outside -min 0 $ports
    } else {
      set_output_delay {*}$outside -max [expr {$external * 1000.0}] $ports
      set_output_delay {*}$outside -min 0 $ports
    }
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ne "core_clk" && $name ni $budgeted} { error "port $name has no budget" }
}
