# Lane views from the routed lane

source flow/platform.tcl
source flow/lane/settings.tcl
set out $::env(BUILD_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $out/final.odb

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Take the wires from the routed extraction
read_spef $out/final.spef
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view of this corner
# The session loads this corner alone, because with several loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name ${lane_top}_$corner -cell_name $lane_top $views/${lane_top}_$corner.lib
puts "views: written $views/${lane_top}_$corner.lib"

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
  set root [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {[llength $root] != 1} { error "views: $clock drives [llength $root] cell inputs, not one" }
  foreach slew {0 10 20 30 40 60 80} {
    set_input_transition $slew [get_ports $clock]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    puts $channel [format "%s %d %.2f" $clock $slew [expr {$sum / [llength $pins]}]]
    set wire [expr {([get_property $root arrival_max_rise] + [get_property $root arrival_min_rise]) / 2.0}]
    puts $channel [format "%s_pin_wire %d %.2f" $clock $slew $wire]
  }
  puts "views: $clock insertion at $corner over [llength $pins] registers"
}
close $channel
puts "views: written $views/${lane_top}_$corner.clock"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$lane_top.lef
  puts "views: written $views/$lane_top.lef"
}
