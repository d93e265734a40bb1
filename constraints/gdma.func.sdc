# Top functional mode

# Define eclk
create_clock -name eclk -period 1000 [get_ports eclk]
set_clock_uncertainty -setup 30 [get_clocks eclk]
set_clock_uncertainty -hold 10 [get_clocks eclk]

# Divide eclk into hclk
# The divided clock is defined on the divider's AO22 output and not on its register, because the tree builder
# crashes on a generated clock at a register output.
create_generated_clock -name hclk -source [get_ports eclk] -divide_by 2 [get_pins *u_hclk_gate/Y]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Forward hclk on walk_clk
# hclk leaves on walk_clk with the walk port, so the IOMMU side is a clock generated on the output port.
create_generated_clock -name walk_clk -source [get_pins *u_hclk_gate/Y] -divide_by 1 [get_ports walk_clk]
set_clock_uncertainty -setup 60 [get_clocks walk_clk]
set_clock_uncertainty -hold 10 [get_clocks walk_clk]

# Define mclk
create_clock -name mclk -period 1000 [get_ports mclk]
set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -hold 10 [get_clocks mclk]

# Define rclk
create_clock -name rclk -period 5000 [get_ports rclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs
# The SRAMs have a typical view only, so their delays carry 10% each way in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Set the scan controls
# Functional mode holds both scan controls low, so the scan muxes pass D, resets are live and hclk is divided.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Hold the lanes' constant request fields
# Each lane ties these memory-port outputs, which its timing view cannot show: the address is 128-byte
# aligned, and every read is a burst of four 32-byte beats (arlen 3, arsize 5, arburst INCR).
for {set lane 0} {$lane < 8} {incr lane} {
  set_case_analysis 0 [get_ports "mem${lane}_araddr\[6:0\] mem${lane}_arlen\[7:2\] mem${lane}_arsize\[1\] mem${lane}_arburst\[1\]"] ;# tied low
  set_case_analysis 1 [get_ports "mem${lane}_arlen\[1:0\] mem${lane}_arsize\[2\] mem${lane}_arsize\[0\] mem${lane}_arburst\[0\]"] ;# tied high
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
source constraints/lane_insertion.tcl
set eclk_arrival [at_mean_arrival eclk]
set hclk_arrival [at_mean_arrival hclk]
set mclk_arrival [at_mean_arrival mclk]
set rclk_arrival [at_mean_arrival rclk]
set walk_arrival [at_mean_arrival walk_clk]

# Measure both mclk references once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set lane_offsets [lane_mclk_offsets {0 1 2 3 4 5 6 7}]
  set lane_output_offsets [lane_mclk_offsets {0 1 2 3 4 5 6 7} outputs]
}

# Time the index stream
set index_inputs [get_ports -filter "direction == input" idx_*]
set_input_delay {*}$eclk_arrival -max 450 $index_inputs
set_input_delay {*}$eclk_arrival -min 0 $index_inputs
set_output_delay {*}$eclk_arrival -max 450 [get_ports idx_tready]
set_output_delay {*}$eclk_arrival -min 0 [get_ports idx_tready]

# Time the tile stream
set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$eclk_arrival -max 500 [get_ports tile_tready]
set_input_delay {*}$eclk_arrival -min 0 [get_ports tile_tready]
set_output_delay {*}$eclk_arrival -max 500 $tile_outputs
set_output_delay {*}$eclk_arrival -min 0 $tile_outputs

# Time the memory ports
# Each memory port runs straight into its lane. The top's only mclk registers are the lockup latches of the
# lanes' mclk chains, and the lane's own registers sit behind its timing view, so once the tree is built the
# delays count from the lane's mclk pin by the offsets measured above. An input then arrives at most 400 ps and
# at least 0 ps after the mean clock of the lane's registers and of the latches alike, and an output is sampled
# 400 ps before either.
for {set lane 0} {$lane < 8} {incr lane} {
  set memory_inputs [get_ports -filter "direction == input" mem${lane}_*]
  set memory_outputs [get_ports -filter "direction == output" mem${lane}_*]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set pin [get_pins u_lane$lane/mclk]
    lassign [dict get $lane_offsets $lane] later earlier
    set_input_delay -clock mclk -reference_pin $pin -max [expr {400 + $later}] $memory_inputs
    set_input_delay -clock mclk -reference_pin $pin -min [expr {0 + $earlier}] $memory_inputs
    lassign [dict get $lane_output_offsets $lane] later earlier
    set_output_delay -clock mclk -reference_pin $pin -max [expr {400 - $earlier}] $memory_outputs
    set_output_delay -clock mclk -reference_pin $pin -min [expr {0 - $later}] $memory_outputs
  } else {
    set_input_delay {*}$mclk_arrival -max 400 $memory_inputs
    set_input_delay {*}$mclk_arrival -min 0 $memory_inputs
    set_output_delay {*}$mclk_arrival -max 400 $memory_outputs
    set_output_delay {*}$mclk_arrival -min 0 $memory_outputs
  }
}

# Time the walk port
# The IOMMU times the port from the walk_clk pin. walk_clk clocks no register here, so its mean arrival is
# the pin itself, and the delays count from there and not from the hclk registers.
set walk_inputs [get_ports -filter "direction == input" walk_*]
set walk_outputs [get_ports {walk_req_valid walk_req_data[*] walk_rsp_ready}]
set_input_delay {*}$walk_arrival -max 1000 $walk_inputs
set_input_delay {*}$walk_arrival -min 0 $walk_inputs
set_output_delay {*}$walk_arrival -max 1000 $walk_outputs
set_output_delay {*}$walk_arrival -min 0 $walk_outputs

# Time the register ring
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$rclk_arrival -max 2500 $ring_inputs
set_input_delay {*}$rclk_arrival -min 0 $ring_inputs
set_output_delay {*}$rclk_arrival -max 2500 $ring_outputs
set_output_delay {*}$rclk_arrival -min 0 $ring_outputs

# Time scan data on each chain's clock
# Bits 4L to 4L+3 belong to lane L, whose chain 3 is on mclk. Bits 32 to 35 are the top's eclk chains, 36 its
# hclk chain and 37 its rclk chain. Nothing samples scan data in this mode, so the ports keep only a
# token budget of 100 ps.
# A lane chain leaves through a lockup latch that opens on the falling edge, so its scan output is timed
# from that edge to the next one.
set scan_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach chain {0 1 2 3} clock {eclk eclk eclk mclk} {
    lappend scan_ports [expr {4 * $lane + $chain}] $clock -clock_fall
  }
}
lappend scan_ports 32 eclk {} 33 eclk {} 34 eclk {} 35 eclk {} 36 hclk {} 37 rclk {}

# Once the tree is built, a lane chain's output counts from its lockup latch, which launches it, and an mclk
# chain's input from its lane's mclk pin by the same offsets as the memory ports.
foreach {bit clock edge} $scan_ports {
  set arrival [set ${clock}_arrival]
  set launch $arrival
  set input_shift {0 0}
  set output_shift {0 0}
  set latch [get_cells -quiet "lockup_lane[expr {$bit / 4}]_chain[expr {$bit % 4}]"]
  if {$bit < 32 && [info exists ::clock_tree_built] && $::clock_tree_built && [llength $latch]} {
    set latch_clock [get_pins -of_objects $latch -filter "name == CLK"]
    set launch [list -clock $clock -reference_pin $latch_clock]
    set output_shift [latch_output_offsets $clock $latch_clock]
    if {$clock eq "mclk"} {
      set pin [get_pins "u_lane[expr {$bit / 4}]/mclk"]
      set arrival [list -clock mclk -reference_pin $pin]
      set input_shift [dict get $lane_offsets [expr {$bit / 4}]]
    }
  }
  set scan_inputs [get_ports "scan_in\[$bit\]"]
  set scan_outputs [get_ports "scan_out\[$bit\]"]
  set_input_delay {*}$arrival -max [expr {100 + [lindex $input_shift 0]}] $scan_inputs
  set_input_delay {*}$arrival -min [expr {0 + [lindex $input_shift 1]}] $scan_inputs
  set_output_delay {*}$launch {*}$edge -max [expr {100 + [lindex $output_shift 0]}] $scan_outputs
  set_output_delay {*}$launch {*}$edge -min [expr {0 + [lindex $output_shift 1]}] $scan_outputs
}

# Bound the resets
# erst_n, mrst_n and rrst_n are asynchronous at the pins and reach only reset synchronizers, in the top and in
# every lane, so each path is bounded to one eclk period and has no hold check.
set reset_ports [get_ports {erst_n mrst_n rrst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# the synchronizers take the release at any phase

# Bound the eclk and rclk crossings
# The register ring reaches the top's eclk logic only through synchronizer and handshake wrappers. Each path is
# bounded to one eclk period so that a request and its data arrive within a cycle of each other, and hold is
# not checked between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks eclk] -to [get_clocks rclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks eclk] ;# the same bound back
set_false_path -hold -from [get_clocks eclk] -to [get_clocks rclk] ;# unrelated clocks, no hold check
set_false_path -hold -from [get_clocks rclk] -to [get_clocks eclk] ;# unrelated clocks, no hold check
