# Top global route

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/cts.odb

# Read the constraints against the built tree, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Route on M2 to M7, clocks on M4 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
write_db $out/grt_initial.odb

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/grt_hold.rpt
foreach corner $corners {
  puts "grt: corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the global route
write_db $out/grt.odb
puts "grt: written $out/grt.odb"
