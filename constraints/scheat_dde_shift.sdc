# scheat_dde, scan shift at 100 MHz on both clocks
set core_period 10000
set scan_shift 1
source [file join [file dirname [info script]] scheat_dde.sdc]
