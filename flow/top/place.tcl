# Top placement

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/scan.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $out/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Swap in the scan flops
scan_swap $block $scan_twins scan_en
global_connect

# Place once for the scan order
global_placement -skip_io -density $place_density

# Stitch the top's own chains and latch the lane chains
scan_stitch $block $scan_chains $sync_first_stage $out/scan_chains.rpt
lane_lockups $block $lane_chain_clocks $lockup_master

# Buffer the ports
# Every switching port gets its own buffer, scan ports included, and the memory ports' buffers fill the
# south strip.
buffer_ports -inputs -outputs
global_connect

# Keep the port buffers
# Timing repair takes out buffers in its way, a port's own too, which left tile_tready driving logic directly.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  foreach term [$net getITerms] {
    if {[string match {BUF*} [[[$term getInst] getMaster] getName]]} { lappend port_buffers [[$term getInst] getName] }
  }
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers kept"

# Place with timing
# Keep none of the placer's own repairs. Its passes buffer the cells at 30% and 18% overflow, while they still
# spread, and kept they left about 28,000 buffers, half of them driving another such buffer. The repairs below
# buffer the settled cells instead.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Put the lockup latches at their lanes' pins
# A lane chain reaches its latch in half a cycle, while the latch has a whole cycle to its port. Without the
# placer's repairs some latches sat near the west-edge ports, 500 um from their lanes, and the half cycle
# then held the worst setup path at TT. Each latch now sits by its lane's scan_out pin.
set latches 0
foreach inst [$block getInsts] {
  if {![string match lockup_lane* [$inst getName]]} continue
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} { error "place: [$inst getName] is not driven by its lane" }
  lassign [$driver getAvgXY] found x y
  $inst setLocation $x [expr {$y + round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  incr latches
}
if {$latches == 0} { error "place: no lockup latches found" }
puts "place: $latches lockup latches moved to their lanes' pins"
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design

# Repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Report the scan enable's buffer tree
report_net scan_en

# Report slow-corner timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Count the cells beside the blocks
set cells 0
set cell_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "place: %d cells, %.0f um2 beside the blocks" $cells $cell_area]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the placement
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
puts "place: written $out/place.odb"
