# dde_front port budgets: the delay outside the front end in ns, per
# interface, the same at 1.10 and 1.15 GHz; the partition interfaces
# document derives them
set budgets {
  {lane_wdata lane_wvalid lane_dvalid lane_dmin lane_dwidth lane_dcount lane_dstart lane_dint64 lane_dfirst} output 0.58
  {lane_wcredit lane_dcredit} input 0.56
  {pg_valid pg_end pg_first pg_count pg_err pg_good} output 0.50
  {fv_valid} output 0.50
  {pg_credit fv_credit} input 0.40
  {s_axis_tdata s_axis_tkeep s_axis_tuser s_axis_tlast s_axis_tvalid} input 0.56
  {s_axis_tready} output 0.52
  {rst_n} input 0.40
  {scan_in scan_en} input 0.60
  {scan_out} output 0.60
}
