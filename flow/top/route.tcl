# Top detailed route

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/grt.odb

# Read the constraints against the built tree, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

# Route in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# Fill every row and join the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Count what the router leaves
detailed_route -check_only -output_drc $out/route_check.rpt
report_design_area

# Save the route
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $out/route.odb
write_def $out/route.def
puts "route: written $out/route.odb"
