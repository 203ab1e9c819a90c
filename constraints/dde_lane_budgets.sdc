# dde_lane port budgets: the delay outside the lane in ns, per interface,
# the same at 1.10 and 1.15 GHz; the partition interfaces document derives them
set budgets {
  {in_wdata in_wvalid in_dvalid in_dmin in_dwidth in_dcount in_dstart in_dint64 in_dfirst} input 0.58
  {in_wcredit in_dcredit} output 0.56
  {tot_valid tot_sum tot_first} output 0.56
  {tot_credit} input 0.50
  {base_valid base_value} input 0.50
  {base_credit} output 0.50
  {drain_ready} output 0.62
  {drain_valid} output 0.56
  {drain_data} output 0.54
  {drain_grant} input 0.50
  {rst_n} input 0.40
  {scan_in scan_en} input 0.60
  {scan_out} output 0.60
}
