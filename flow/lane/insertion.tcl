# Lane clock insertion tables

# Write each clock's mean insertion at a range of pin slews
# The top counts the memory ports from the mean arrival at the lane's registers, which it reads here at the
# slew that its own tree delivers to the lane's clock pin. Each register counts midway between early and late.
set channel [open $views/${lane_top}_$corner.clock w]
puts $channel "# clock, slew at the lane's clock pin (ps), mean insertion to the lane's registers (ps), at $corner"
puts $channel "# CLOCK_pin_wire lines give the delay from the pin to the first cell input, the root of the lane's tree"
foreach clock {eclk mclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "views: no registers on $clock" }
  set roots [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {![llength $roots]} { error "views: $clock drives no cell input" }
  # An ideal clock, as in the placed lane, has no insertion by definition
  if {![[lindex [get_clocks $clock] 0] is_propagated]} {
    foreach slew {0 80} {
      puts $channel [format "%s %d 0.00" $clock $slew]
      puts $channel [format "%s_pin_wire %d 0.00" $clock $slew]
    }
    puts "views: $clock is ideal, no insertion"
    continue
  }
  foreach slew {0 10 20 30 40 60 80} {
    set_input_transition $slew [get_ports $clock]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    puts $channel [format "%s %d %.2f" $clock $slew [expr {$sum / [llength $pins]}]]
    set wire 0.0
    foreach root $roots {
      set wire [expr {$wire + ([get_property $root arrival_max_rise] + [get_property $root arrival_min_rise]) / 2.0}]
    }
    set wire [expr {$wire / [llength $roots]}]
    puts $channel [format "%s_pin_wire %d %.2f" $clock $slew $wire]
  }
  puts "views: $clock insertion at $corner over [llength $pins] registers"
}
close $channel
puts "views: written $views/${lane_top}_$corner.clock"
