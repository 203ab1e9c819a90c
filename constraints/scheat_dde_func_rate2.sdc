# scheat_dde at a lane rate of 2, functional mode at 1.10 GHz, each reset pin
# bounded by one period of its clock as from E0 on
set core_period 909.1
set scan_shift 0
set reset_bounds [list $core_period 10000]
source [file join [file dirname [info script]] scheat_dde.sdc]
