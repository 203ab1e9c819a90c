# scheat_dde, functional mode at 1.20 GHz from E0 on, each reset pin bounded
# by one period of its clock
set core_period 833.3
set scan_shift 0
set reset_bounds [list $core_period 10000]
source [file join [file dirname [info script]] scheat_dde.sdc]
