# scheat_dde, functional mode at 1.15 GHz (B0)
set core_period 869.6
set scan_shift 0
source [file join [file dirname [info script]] scheat_dde.sdc]
