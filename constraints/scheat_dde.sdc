# Top-level constraints shared by both modes. The mode file sets core_period
# (ps) and scan_shift before sourcing this one.

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# scan enable and test mode are held in each mode: off in func, on in shift
set_case_analysis $scan_shift [get_ports scan_en]
# test_mode also holds every synchronized reset inactive while it is on
set_case_analysis $scan_shift [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port groups
set page_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set page_ready [get_ports s_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set result_ready [get_ports m_axis_tready]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set neighbor_in [get_ports {nbr_in[*]}]
set neighbor_out [get_ports {nbr_out[*]}]
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]
set resets [get_ports {core_rst_n apb_rst_n}]

# drivers and loads
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk apb_clk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $resets
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $page_in $result_ready $apb_in $neighbor_in $test_in $apb_scan_in]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the registers. In shift
# every port gets 40% of its clock's period.
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set test_budget [expr {0.4 * $core_period}]
set apb_budget 4000
if {$scan_shift} {
  set page_budget $test_budget
  set result_budget $test_budget
  set neighbor_budget $test_budget
} else {
  set page_budget 400
  set result_budget 350
  set neighbor_budget 450
}

# page input
set_input_delay {*}$core_outside -max $page_budget $page_in
set_input_delay {*}$core_outside -min 0 $page_in
set_output_delay {*}$core_outside -max $page_budget $page_ready
set_output_delay {*}$core_outside -min 0 $page_ready

# result output
set_input_delay {*}$core_outside -max $result_budget $result_ready
set_input_delay {*}$core_outside -min 0 $result_ready
set_output_delay {*}$core_outside -max $result_budget $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# pass-through
set_input_delay {*}$core_outside -max $neighbor_budget $neighbor_in
set_input_delay {*}$core_outside -min 0 $neighbor_in
set_output_delay {*}$core_outside -max $neighbor_budget $neighbor_out
set_output_delay {*}$core_outside -min 0 $neighbor_out

# test ports on the core clock
set_input_delay {*}$core_outside -max $test_budget $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max $test_budget $test_out
set_output_delay {*}$core_outside -min 0 $test_out

# APB and its scan chain on the APB clock
set_input_delay {*}$apb_outside -max $apb_budget [concat $apb_in $apb_scan_in]
set_input_delay {*}$apb_outside -min 0 [concat $apb_in $apb_scan_in]
set_output_delay {*}$apb_outside -max $apb_budget [concat $apb_out $apb_scan_out]
set_output_delay {*}$apb_outside -min 0 [concat $apb_out $apb_scan_out]

# Reset assertion
# Both resets are asserted asynchronously and released through reset_sync in
# their own domain, so they have no capture edge. Each gets a zero delay on
# its own clock and a bound in place of a budget. Through the
# synchronizers' asynchronous clear the core reset gates s_axis_tready and
# m_axis_tvalid, and the APB reset apb_pready. On those paths the bound
# includes the port's output delay. From E0 on it is one period of the pin's
# clock, so the port falls, with its budget outside, by the next edge of its
# clock after the pin falls, and the mode file sets it (reset_bounds). A0 to
# D1 keep the 1.0 ns and 4.0 ns that they were laid out with. The timer
# leaves the clear arc out unless sta_preset_clear_arcs_enabled is set, so
# there only the synchronizers' recovery was timed. The flat timing check
# sets it, as does the flow from E0 on.
if {![info exists reset_bounds]} { set reset_bounds {1000 4000} }
lassign $reset_bounds core_reset_bound apb_reset_bound
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports core_rst_n]
# no removal check on an asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]
# the APB reset reaches only its own reset_sync and the APB side's gating
set_max_delay -ignore_clock_latency $apb_reset_bound -from [get_ports apb_rst_n]
# no removal check on an asynchronous assertion
set_false_path -hold -from [get_ports apb_rst_n]

# Clock-domain crossings
# APB and core registers meet only through the bridge's four-phase request
# and acknowledge, each behind a sync_2ff, and the words that the handshake
# holds still. The request and acknowledge get 800 ps into their
# synchronizer's first stage, so it keeps most of a core cycle to settle.
# The held address, write data and read-return words are loaded a full
# apb_clk cycle before the request rises (or the acknowledge for the read
# return), so 4 ns is ample for them. No crossing has a hold check, which
# has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_clk] -to [get_pins {u_apb.u_request_sync.stage_first*/D}]
# acknowledge into the APB side's synchronizer, see above
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_pins {u_apb.u_ack_sync.stage_first*/D}]
# held words from the APB side, see above
set_max_delay -ignore_clock_latency 4000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks, see above
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# read-return word back to the APB side, see above
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# hold between asynchronous clocks, see above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
