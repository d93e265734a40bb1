# Lane functional mode

# eclk
create_clock -name eclk -period 1000 [get_ports eclk]
set_clock_uncertainty -setup 30 [get_clocks eclk]
set_clock_uncertainty -hold 10 [get_clocks eclk]

# mclk
create_clock -name mclk -period 1000 [get_ports mclk]
set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -hold 10 [get_clocks mclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan controls
# Functional mode holds both scan controls low, so the scan muxes pass D and resets are live.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set eclk_arrival [at_mean_arrival eclk]
set mclk_arrival [at_mean_arrival mclk]

# North edge, eclk
set north_inputs [get_ports -filter "direction == input" {idx_* tlb_* stg_* reg_* top_active scan_in[0] scan_in[1] scan_in[2]}]
set north_outputs [get_ports -filter "direction == output" {idx_* tlb_* stg_* reg_* lane_active scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$eclk_arrival -max 600 $north_inputs
set_input_delay {*}$eclk_arrival -min 0 $north_inputs
set_output_delay {*}$eclk_arrival -max 600 $north_outputs
set_output_delay {*}$eclk_arrival -min 0 $north_outputs

# North edge, mclk scan chain
set_input_delay {*}$mclk_arrival -max 600 [get_ports {scan_in[3]}]
set_input_delay {*}$mclk_arrival -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$mclk_arrival -max 600 [get_ports {scan_out[3]}]
set_output_delay {*}$mclk_arrival -min 0 [get_ports {scan_out[3]}]

# South edge, memory port on mclk
# The top's 400 ps budget plus 50 ps for the buffers in its south strip.
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$mclk_arrival -max 450 $memory_inputs
set_input_delay {*}$mclk_arrival -min 0 $memory_inputs
set_output_delay {*}$mclk_arrival -max 450 $memory_outputs
set_output_delay {*}$mclk_arrival -min 0 $memory_outputs

# Resets
# erst_n and mrst_n are asynchronous at the pins and reach only reset synchronizers, so each path is bounded to one period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {erst_n mrst_n}]
set_false_path -hold -from [get_ports {erst_n mrst_n}]

# Clock crossings
# eclk and mclk are asynchronous and meet only at synchronizer first stages and at the words of the
# asynchronous FIFOs, which are found by their u_write_active synchronizer. Each is bounded in the
# direction of its crossing alone.
set fifos {}
foreach flag [get_cells *.u_write_active.stage1*] {
  regsub {\.u_write_active\..*} [get_full_name $flag] {} fifo
  lappend fifos $fifo
}
foreach {clock other} {eclk mclk mclk eclk} {
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set first_stages {}
  foreach cell [get_cells *.stage1*] {
    if {[dict exists $clocked [get_full_name $cell]]} { lappend first_stages [get_pins [get_full_name $cell]/D] }
  }
  set words {}
  foreach fifo $fifos {
    foreach cell [get_cells $fifo.storage*] {
      if {[dict exists $clocked [get_full_name $cell]]} { lappend words $cell }
    }
  }

  # A first stage samples the other clock, so its input is bounded to one period and has no hold check.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $other] -to $first_stages
  # The synchronizer resolves what a hold check would guard.
  set_false_path -hold -from [get_clocks $other] -to $first_stages

  # A FIFO word is read in the other clock only once its write pointer has passed a synchronizer, so it is bounded to one period and has no hold check.
  set_max_delay 1000 -ignore_clock_latency -from $words -to [get_clocks $other]
  # The word is stable for two cycles of the reading clock before it is read.
  set_false_path -hold -from $words -to [get_clocks $other]
}
