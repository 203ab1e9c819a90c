# scheat_dde at E0: A0's level settings at C0's clock, with the reset bounds of E0
source flow/scheat_dde/setup.tcl
set func_sdc constraints/scheat_dde_func_e0.sdc

# The reset pins reach s_axis_tready, m_axis_tvalid and apb_pready through
# the synchronizers' asynchronous clear, an arc that the timer leaves out
# unless asked, so repair would not see those paths.
set ::sta_preset_clear_arcs_enabled 1

# The north and south strips fill with hold buffers of the pass-through, so
# the spare islands are laid out at placement.
set spares_at_place 1
