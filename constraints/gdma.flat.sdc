# Lane crossings in the flat top

# Bound the crossings inside every lane copy
# eclk and mclk are asynchronous and meet only inside the lanes, at synchronizer first stages and at the words of
# the asynchronous FIFOs. The top's constraints see a lane as a macro and leave these paths out, so a flat run
# carries the lane's own bounds into every copy: one period in the direction of the crossing and no hold check.
# They follow the clock crossings of the lane's constraints, which find each FIFO by its u_write_active synchronizer.
set clocked {}
foreach clock {eclk mclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked $clock [get_full_name $cell] 1
  }
}
foreach lane [get_cells -filter "is_hierarchical == true && ref_name =~ gdma_lane*" *] {
  set prefix [get_full_name $lane]
  set fifos {}
  foreach flag [get_cells $prefix/*.u_write_active.stage1*] {
    regsub {\.u_write_active\..*} [get_full_name $flag] {} fifo
    lappend fifos $fifo
  }
  foreach {clock other} {eclk mclk mclk eclk} {
    set first_stages {}
    foreach cell [get_cells $prefix/*.stage1*] {
      if {[dict exists $clocked $clock [get_full_name $cell]]} { lappend first_stages [get_pins [get_full_name $cell]/D] }
    }
    set words {}
    foreach fifo $fifos {
      foreach cell [get_cells $fifo.storage*] {
        if {[dict exists $clocked $clock [get_full_name $cell]]} { lappend words $cell }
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
}
