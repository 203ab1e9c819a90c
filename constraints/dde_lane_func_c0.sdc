# dde_lane, functional mode at 1.20 GHz (C0)
set period 833.3
set scan_shift 0
source [file join [file dirname [info script]] dde_lane_budgets.sdc]
source [file join [file dirname [info script]] partition.sdc]

# macros have a typical view only
foreach master {fakeregfile_64x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}
