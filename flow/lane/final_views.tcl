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

# Write each clock's insertion table
source flow/lane/insertion.tcl

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$lane_top.lef
  puts "views: written $views/$lane_top.lef"
}
