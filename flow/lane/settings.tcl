# Lane layout settings

# Run
set_thread_count $::env(THREADS)

# Floorplan
set lane_top gdma_lane
set utilization 0.58
set height_per_width 3.0
set site asap7sc7p5t
set core_margin_x 0.864
set core_margin_y 1.08
set die_step_x 0.432
set die_step_y 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer M5
set south_ports {mem_* mclk mrst_n eclk erst_n}
set clock_ports {eclk mclk}

# Power grid
set strap_pitch 5.4

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# Scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {0 eclk 1 eclk 2 eclk 3 mclk}
set sync_first_stage {*.stage1*}

# Placement
set place_density 0.65
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*}
