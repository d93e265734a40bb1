# Lane clock insertion for the top's constraints

# Pick the corners to read
# A sign-off or flat session times one corner. A layout session holds the slow and fast corners at once, and
# each delay takes the corner where its check binds.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set lane_slow_corner $::env(SIGNOFF_CORNER)
  set lane_fast_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNER)]} {
  set lane_slow_corner $::env(CORNER)
  set lane_fast_corner $::env(CORNER)
} else {
  set lane_slow_corner SS
  set lane_fast_corner FF
}
set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/lane/final_views"}]

# Find the cell pin that stands for a lane pin
# Where the lane is read flat, its pin is hierarchical, and the one cell input that it drives is taken instead.
proc lane_probe {pin} {
  if {![get_property $pin is_hierarchical]} { return $pin }
  set probe [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
  if {[llength $probe] != 1} { error "lane_probe: [get_full_name $pin] drives [llength $probe] cell inputs" }
  return $probe
}

# Read a lane's mean insertion at the slew on its clock pin
# The lane's views list the mean arrival at its registers against the slew at its clock pin, and the value
# is interpolated at the slew that the top's tree delivers. Where the lane is read flat, the slew is taken at
# the one cell input that the pin drives.
proc lane_insertion {clock corner pin} {
  set file [file join $::lane_view_dir gdma_lane_$corner.clock]
  set channel [open $file]
  set points {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq $clock} { lappend points [lrange $line 1 2] }
  }
  close $channel
  if {[llength $points] < 2} { error "lane_insertion: no $clock table in $file" }

  set slew [get_property [lane_probe $pin] slew_max_rise]

  set last [lindex $points end]
  foreach point $points next [lrange $points 1 end] {
    if {$next eq "" || $slew <= [lindex $next 0]} {
      if {$next eq ""} { return [lindex $last 1] }
      lassign $point low_slew low_time
      lassign $next high_slew high_time
      set part [expr {max(0.0, ($slew - $low_slew) / ($high_slew - $low_slew))}]
      return [expr {$low_time + $part * ($high_time - $low_time)}]
    }
  }
}

# Read a clock edge's arrival at a pin
# The arrival is taken midway between early and late, from the clock's edge, as the budget helper takes it.
# A falling edge counts from half the period, since every clock here has the default waveform.
proc clock_arrival_at {clock corner pin edge} {
  set arguments [list -digits 6 [lane_probe $pin]]
  if {$::lane_slow_corner ne $::lane_fast_corner} { set arguments [linsert $arguments 0 -scene $corner] }
  with_output_to_variable text [list report_arrival {*}$arguments]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    set start 0.0
  } else {
    set pattern "\\($clock v\\) r \\S+ f (-?\[0-9.\]+):(-?\[0-9.\]+)"
    set start [expr {[get_property [get_clocks $clock] period] / 2.0}]
  }
  if {![regexp $pattern $text -> early late]} {
    error "clock_arrival_at: no $edge arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0 - $start}]
}

# Read the mean arrival at the top's own registers of a clock
# These are the registers that the budget helper counts, outside the lanes. For mclk they are the lockup
# latches of the lanes' mclk chains, which open on the falling edge. A netlist from before scan insertion
# has none, and then the result is empty.
proc top_register_arrival {clock corner} {
  set times {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match u_lane* [get_full_name $cell]] || [get_property $cell is_macro]} continue
      lappend times [clock_arrival_at $clock $corner $pin $edge]
    }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Count the mclk budgets from both references
# The sign-off counts an mclk budget from the top's own mclk registers, and the specification from the lane's
# registers, which lie some ps apart. Each lane's delays count from its mclk pin by the later of the two for
# input -max and output -min, and by the earlier one for input -min and output -max, so that every budget is
# at least as tight as the specification's from either. Returns {lane {later earlier}} in ps for the inputs
# or the outputs. The tighter reference meets its budget exactly, so 0.1 ps is kept in hand against the
# readings' rounding.
# A layout session holds both corners with one set of delays, and each delay takes the offsets of the corner
# where its check binds: setup and input hold at the slow corner, output hold at the fast one. Timed one corner
# at a time without hold cells, inputs missed hold only at SS and outputs only at FF (runs top-15 and top-16),
# and the fast corner's input offsets had made the layout pad every input for SS by the two corners' gap.
set lane_rounding 0.1
proc lane_mclk_offsets {lanes {kind inputs}} {
  set hold_corner [expr {$kind eq "inputs" ? $::lane_slow_corner : $::lane_fast_corner}]
  set setup_corner $::lane_slow_corner
  set late_corner [expr {$kind eq "inputs" ? $setup_corner : $hold_corner}]
  set early_corner [expr {$kind eq "inputs" ? $hold_corner : $setup_corner}]
  set top_late [top_register_arrival mclk $late_corner]
  set top_early [top_register_arrival mclk $early_corner]
  set offsets {}
  foreach lane $lanes {
    set pin [get_pins u_lane$lane/mclk]
    set lane_late [lane_insertion mclk $late_corner $pin]
    set lane_early [lane_insertion mclk $early_corner $pin]
    set top_late_offset $lane_late
    set top_early_offset $lane_early
    if {$top_late ne "" && $top_early ne ""} {
      set top_late_offset [expr {$top_late - [clock_arrival_at mclk $late_corner $pin rise]}]
      set top_early_offset [expr {$top_early - [clock_arrival_at mclk $early_corner $pin rise]}]
    }
    set later [expr {max($lane_late, $top_late_offset) + $::lane_rounding}]
    set earlier [expr {min($lane_early, $top_early_offset) - $::lane_rounding}]
    dict set offsets $lane [list $later $earlier]
  }
  return $offsets
}

# Count a lockup latch's scan output from both references
# The latch launches its chain's scan output, and the sign-off counts the output's budget from the mean
# arrival of the clock's registers, taking the latch pin's rising edge. The output delays count from the
# latch by the offset of that edge from the mean where it makes the check harder: the maximum grows by a latch
# later than the mean, and the minimum falls by a latch earlier than it. Each clock's mean is measured once.
# Returns {max min} in ps.
array unset ::latch_output_means
proc latch_output_offsets {clock pin} {
  set offsets {}
  foreach corner [list $::lane_slow_corner $::lane_fast_corner] side {max min} {
    if {![info exists ::latch_output_means($clock,$corner)]} {
      set mean [mean_clock_arrival $clock $corner]
      if {$mean == 0.0} { set mean [top_register_arrival $clock $corner] }
      set ::latch_output_means($clock,$corner) $mean
    }
    set mean $::latch_output_means($clock,$corner)
    set offset [expr {[clock_arrival_at $clock $corner $pin rise] - $mean}]
    lappend offsets [expr {$side eq "max" ? max(0.0, $offset) + $::lane_rounding : min(0.0, $offset) - $::lane_rounding}]
  }
  return $offsets
}
