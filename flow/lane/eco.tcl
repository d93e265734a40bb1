# Lane functional ECO

source flow/lane/corners.tcl
source flow/lane/settings.tcl
source flow/lane/route_settings.tcl
source flow/eco_edit.tcl
set out $::env(BUILD_DIR)
read_db $::env(FROZEN_DB)

# Read the constraints against the built tree, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Hold the start cells and take the fillers out, so the new cells can use their sites
eco_hold_start
remove_fillers

# Add the new cells and rewire the changed pins, then legalize the new cells around the held ones
source $::env(ECO_PATCH)
global_connect
puts "eco: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added, [llength $eco_touched_nets] nets rewired"
detailed_placement
check_placement -verbose

# Route the whole lane again on the held placement
# Some thousand new cells are too many for an incremental route in a routed lane of this density, and the
# frozen check keeps the placement, not the wires.
eco_unroute
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_report_file $out/eco_congestion.rpt -verbose

# Repair the new nets on the global routes
# The new paths are repaired to the setup slack of the frozen lane's worst path at sign-off (+40.3 ps),
# so that the ECO does not set the lane's figure.
# The new paths run through frozen nets of high fanout (the buffer select of the older tile), so the
# repair may buffer frozen nets too, while every start cell keeps its place and size.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_hold_others 0
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 45 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $out/eco_congestion_repaired.rpt
eco_release_others
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Route in detail and repair what the extracted wires show
# This repair may also buffer frozen nets, whose slew the copies' new loads can break (15 pins over
# 320 ps at SS in run lane-15).
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $out/eco_route_drc.rpt -verbose 1
set routed_repair_rounds 3
set routed_setup_margin 45
set routed_hold_margin $hold_margin
eco_hold_others 0
source tools/routed_repair.tcl
eco_release_others

# Release the start cells and fill again
eco_finish $filler_cells $out/eco_fillers_removed.txt
check_placement -verbose
detailed_route -check_only -output_drc $out/eco_check.rpt

# Save the ECO layout
write_db $out/eco.odb
write_def $out/eco.def
puts "eco: written $out/eco.odb"
