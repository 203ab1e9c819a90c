# dde_front, functional mode at 1.20 GHz (C0)
set period 833.3
set scan_shift 0
source [file join [file dirname [info script]] dde_front_budgets.sdc]
source [file join [file dirname [info script]] partition.sdc]

# macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
