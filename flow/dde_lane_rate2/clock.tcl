# dde_lane clock tree at a lane rate of 2: one core_clk tree over the flops and six macros

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30

# Macro clock buffers hang two levels above the leaves. The macros then
# come about 45 ps before the registers' mean insertion delay, and with a
# BUFx12f into two register file clock pins (50 fF) one level lower they
# came 37 ps after it.
set macro_clock_levels 2
