# Top clock tree and routing settings

# Clock tree
# The lanes' clock pins carry their own insertion (about 200 ps on eclk at the slow corner), which the tree
# builder reads from their views and starts early. That leaves the top's own flops about 390 ps of the 590 ps cap.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 50
set clock_max_sink_slew 75
set clock_cluster_size 24
set hclk_divider {u_hclk_divider.divided$_DFF_P_}
set hclk_gate u_hclk_divider.u_hclk_gate
set hclk_divider_master SDFHx4_ASAP7_75t_R
set hclk_fanout_buffer BUFx2_ASAP7_75t_R
set hclk_inverter_master INVx2_ASAP7_75t_R
set hclk_divider_reach 60

# A clock gate gets a copy beside each of its tree buffers that lies farther away than this.
set gate_clone_reach 60

set lockup_reach 50
# The mclk tree has no leaves among the latches, so their nets are sought along its trunk.
set mclk_lockup_reach 120
set mclk_lockup_buffer BUFx4f_ASAP7_75t_L

# Timing repair
set cts_setup_margin 10
set route_setup_margin 5
set hold_margin 10
# Hold repair may add up to 15% of the cells. About 8,600 endpoints miss hold after the tree, mostly scan
# shift paths from flop to flop in the top and the memory-port inputs, which need 65 to 75 ps before each
# lane's own tree; at about 0.05 um2 a delay cell that stays well under the 10% area cap.
set hold_buffer_percent 15

# Repair on the routed layout
set routed_repair_rounds 3
set routed_hold_margin 5
# The sign-off extraction put the top's latest flops about 7 ps later than the router's (run top-13), so the
# last repair keeps 10 ps of setup in hand.
set routed_setup_margin 10

# SLVT recovery
# A swap to RVT adds about 20 ps to a buffer at the slow corner and one to LVT about 8 ps, so a cell is tried
# at a flavor only with that much setup slack over the routed margin, plus a little for its neighbours.
set vt_recovery_flavors {R L}
set vt_recovery_headroom {R 25 L 10}
set vt_recovery_batch 1000
set vt_recovery_rounds 12

# Hold cells
# The delay cells are barred with the other xp cells, and are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustment 0.25

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
