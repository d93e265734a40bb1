# Top layout settings

# Run
set_thread_count $::env(THREADS)

# Floorplan
set design_top gdma
set utilization 0.52
set site asap7sc7p5t
set core_margin 1.08
set south_strip 6.0
set staging_gap 5.0
set way_gap 1.0
set channel_limit 12.0
set macro_step 0.432
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R

# Tap reach
# The kit allows 30 um from a cell to a tap. The taps keep 1 um inside that, for their snap to the sites.
set tap_reach 29.0

# Gap above the lanes and north band
# The top's own logic sits around each lane's staging pair and the shared TLB, and the west band needs only
# about 1,000 um2 for the dealer, walk port, ring stop and registers. So the whitespace of the 52% die goes
# into these two bands rather than the west band, which keeps the west-edge ports close to the lanes.
set lane_gap 30.0
set north_band 24.0

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Power grid
set strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {32 eclk 33 eclk 34 eclk 35 eclk 36 hclk 37 rclk}
set lane_chain_clocks {eclk eclk eclk mclk}
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage {*.stage1$_DFF_P_}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*}

# Placement
set place_density 0.60
