# Lane abstract and timing views

source flow/platform.tcl
source flow/lane/settings.tcl
set out $::env(BUILD_DIR)
file mkdir $out/views
read_db $out/place.odb
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this corner
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
write_timing_model -library_name ${lane_top}_$corner -cell_name $lane_top $out/views/${lane_top}_$corner.lib
puts "views: written $out/views/${lane_top}_$corner.lib"

# Write each clock's insertion table
# The placed lane has ideal clocks, so its table gives no insertion, as its timing view does.
set views $out/views
source flow/lane/insertion.tcl

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$lane_top.lef
  puts "views: written $out/views/$lane_top.lef"
}
