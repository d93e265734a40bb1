# Lane clock tree and routing settings

# Clock tree
# Trees are built in LVT from the larger buffers, to keep insertion well under the 590 ps cap at the slow corner.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_max_sink_slew 75
set clock_cluster_size 24

# Timing repair
set cts_setup_margin 10
set route_setup_margin 5
set hold_margin 10
set hold_buffer_percent 8

# Routing
set route_adjustment 0.25

# Fill
# Every Vt needs its own filler, because the placer matches the implant of the neighbouring cells.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
