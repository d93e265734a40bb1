# Lane clock insertion for the top's constraints

# Pick the corners to read
# A sign-off or flat session times one corner. A layout session holds the slow and fast corners at once, so
# each delay takes the corner's insertion that gives the tighter check there.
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

  set probe $pin
  if {[get_property $pin is_hierarchical]} {
    set probe [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
    if {[llength $probe] != 1} { error "lane_insertion: [get_full_name $pin] drives [llength $probe] cell inputs" }
  }
  set slew [get_property $probe slew_max_rise]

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
