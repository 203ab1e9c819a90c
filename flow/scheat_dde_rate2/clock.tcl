# scheat_dde clock trees at a lane rate of 2: core_clk over the top's flops
# and the five partitions' clock pins, apb_clk over the bridge's APB side

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
