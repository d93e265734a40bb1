# Top scan shift mode

# Define the tester clocks
# Every clock port is driven at 100 MHz by the tester while the chains shift.
foreach clock {eclk mclk rclk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 150 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# Pass eclk through the divider bypass
# With scan_mode high the AO22 passes eclk itself, so hclk is a combinational copy of eclk and its registers
# shift on every eclk edge.
create_generated_clock -name hclk -combinational -source [get_ports eclk] [get_pins *u_hclk_gate/Y]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Forward hclk on walk_clk
create_generated_clock -name walk_clk -source [get_pins *u_hclk_gate/Y] -divide_by 1 [get_ports walk_clk]
set_clock_uncertainty -setup 150 [get_clocks walk_clk]
set_clock_uncertainty -hold 10 [get_clocks walk_clk]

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
set_case_analysis 1 [get_ports {scan_mode scan_en}]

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

# Time scan data on each chain's clock
# Bits 4L to 4L+3 belong to lane L, whose chain 3 is on mclk. Bits 32 to 35 are the top's eclk chains, 36 its
# hclk chain and 37 its rclk chain. The tester strobes each chain at 40% of the shift period.
# A lane chain leaves through a lockup latch that opens on the falling edge, so its scan output is timed
# from that edge to the next one.
set scan_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach chain {0 1 2 3} clock {eclk eclk eclk mclk} {
    lappend scan_ports [expr {4 * $lane + $chain}] $clock -clock_fall
  }
}
lappend scan_ports 32 eclk {} 33 eclk {} 34 eclk {} 35 eclk {} 36 hclk {} 37 rclk {}

# As in functional mode, lane chains count from their lockup latches and mclk chain inputs from the lane's
# mclk pin by the memory ports' offsets once the tree is built.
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
  set_input_delay {*}$arrival -max [expr {4000 + [lindex $input_shift 0]}] $scan_inputs
  set_input_delay {*}$arrival -min [expr {0 + [lindex $input_shift 1]}] $scan_inputs
  set_output_delay {*}$launch {*}$edge -max [expr {4000 + [lindex $output_shift 0]}] $scan_outputs
  set_output_delay {*}$launch {*}$edge -min [expr {0 + [lindex $output_shift 1]}] $scan_outputs
}

# Time the functional ports
# They keep their functional budgets, so that every register and port stays timed while the chains shift.
set index_inputs [get_ports -filter "direction == input" idx_*]
set_input_delay {*}$eclk_arrival -max 450 $index_inputs
set_input_delay {*}$eclk_arrival -min 0 $index_inputs
set_output_delay {*}$eclk_arrival -max 450 [get_ports idx_tready]
set_output_delay {*}$eclk_arrival -min 0 [get_ports idx_tready]

set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$eclk_arrival -max 500 [get_ports tile_tready]
set_input_delay {*}$eclk_arrival -min 0 [get_ports tile_tready]
set_output_delay {*}$eclk_arrival -max 500 $tile_outputs
set_output_delay {*}$eclk_arrival -min 0 $tile_outputs

# As in functional mode, they count from each lane's mclk pin by the offsets of both references once the tree
# is built.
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

set walk_inputs [get_ports -filter "direction == input" walk_*]
set walk_outputs [get_ports {walk_req_valid walk_req_data[*] walk_rsp_ready}]
set_input_delay {*}$walk_arrival -max 1000 $walk_inputs
set_input_delay {*}$walk_arrival -min 0 $walk_inputs
set_output_delay {*}$walk_arrival -max 1000 $walk_outputs
set_output_delay {*}$walk_arrival -min 0 $walk_outputs

set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$rclk_arrival -max 2500 $ring_inputs
set_input_delay {*}$rclk_arrival -min 0 $ring_inputs
set_output_delay {*}$rclk_arrival -max 2500 $ring_outputs
set_output_delay {*}$rclk_arrival -min 0 $ring_outputs

# Bound the resets
# The reset ports are asynchronous and reach only reset synchronizers, whose outputs scan_mode overrides while
# the chains shift. Each path is bounded to one shift period and has no hold check.
set reset_ports [get_ports {erst_n mrst_n rrst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# the synchronizers take the release at any phase

# Bound the eclk and rclk crossings
# The tester clocks are not aligned, and no chain crosses between them, so the functional crossings keep a
# bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks eclk] -to [get_clocks rclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks eclk] ;# the same bound back
set_false_path -hold -from [get_clocks eclk] -to [get_clocks rclk] ;# unrelated clocks, no hold check
set_false_path -hold -from [get_clocks rclk] -to [get_clocks eclk] ;# unrelated clocks, no hold check
