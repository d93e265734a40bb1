# Top repair on the routed layout

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/route.odb

# Read the constraints against the built tree, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# Take the fillers out to make room
remove_fillers

# Repair hold on the extracted wires
source tools/routed_repair.tcl

# Fill every row again and join the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/eco_check.rpt

# Save the repaired route
write_db $out/eco.odb
write_def $out/eco.def
puts "eco: written $out/eco.odb"
