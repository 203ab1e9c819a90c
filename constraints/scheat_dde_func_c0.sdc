# scheat_dde, functional mode at 1.20 GHz (C0)
set core_period 833.3
set scan_shift 0
source [file join [file dirname [info script]] scheat_dde.sdc]
