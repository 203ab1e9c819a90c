# dde_front at E0: A0's level settings at C0's clock
source flow/dde_front/setup.tcl
set func_sdc constraints/dde_front_func_c0.sdc
