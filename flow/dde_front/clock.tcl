# dde_front clock tree: one core_clk tree over about 6,500 flops and four RAMs

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30

# Macro clock buffers hang two levels above the leaves, as in the lane. The
# RAMs then come about 48 ps before the registers' mean insertion delay.
set macro_clock_levels 2
