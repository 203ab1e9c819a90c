# Partition constraints shared by dde_lane and dde_front. The mode file sets
# period (ps) and scan_shift before sourcing this one.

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
# Every port is registered on both sides, so the top's wire between the two
# registers gets most of the cycle. We leave 40% of the period inside the
# partition (clock-to-output or input wire and setup, about 120 ps at SS) and
# count the other 60% as external: at 909.1 ps that is 545 ps, which covers
# the top's clock-to-output, 300 um of buffered wire (about 250 ps) and the
# capturing register's setup. rst_n comes from the top's reset_sync
# register and is timed like any other input.
set outside [at_mean_arrival core_clk]
set external [expr {0.6 * $period}]
set_input_delay {*}$outside -max $external [concat $data_inputs [get_ports rst_n]]
set_input_delay {*}$outside -min 0 [concat $data_inputs [get_ports rst_n]]
set_output_delay {*}$outside -max $external [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
