# scheat_dde, functional mode at 1.10 GHz
set core_period 909.1
set scan_shift 0
source [file join [file dirname [info script]] scheat_dde.sdc]
