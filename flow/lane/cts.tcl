# Lane clock tree

source flow/lane/corners.tcl
source flow/lane/settings.tcl
source flow/lane/route_settings.tcl
set out $::env(BUILD_DIR)
read_db $out/place.odb

# Read the constraints with scan_en free
# Shift paths then get hold repair in the same pass as functional ones. Sign-off holds scan_en by case analysis in each mode.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Price clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M4 to M6 and mostly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair slew and load on the new buffers
repair_design

# Repair setup, then hold
# The hold margin covers the 2 ps by which sign-off reads hold below the flow and the 4 to 6 ps that the lane loses when it is timed flat inside the top.
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing with the tree
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/cts_hold.rpt
foreach corner $corners {
  puts "cts: corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the tree
write_db $out/cts.odb
write_def $out/cts.def
puts "cts: written $out/cts.odb"
