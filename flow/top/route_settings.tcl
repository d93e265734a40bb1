# Top clock tree and routing settings

# Clock tree
# The lanes' clock pins carry their own insertion (about 200 ps on eclk at the slow corner), which the tree
# builder reads from their views and starts early. That leaves the top's own flops about 390 ps of the 590 ps cap.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 50
set clock_max_sink_slew 75
set clock_cluster_size 24
set sram_masters {fakeram_256x128 fakeram7_128x64}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set hclk_divider {u_hclk_divider.divided$_DFF_P_}

# Timing repair
set cts_setup_margin 10
set route_setup_margin 5
set hold_margin 10
set hold_buffer_percent 6

# Hold cells
# The delay cells are barred with the other xp cells, and are freed for hold repair alone. Each memory-port
# input needs about 200 ps of hold at the slow corner, because the helper that places the port budgets sees no
# register of mclk in the top and counts them from the ideal clock, while the lanes clock their inputs about
# 290 ps after the mclk pin.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustment 0.25

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
