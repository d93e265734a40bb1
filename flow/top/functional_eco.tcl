# Top functional ECO

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/eco_edit.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(FROZEN_DB)

# Read the constraints against the built tree and the ECO lane's views, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# Hold the start cells and open the edit session before the edits
eco_hold_start
source tools/eco_route.tcl
eco_route_open

# Add the new cells and rewire the changed pins
source $::env(ECO_PATCH)
global_connect
puts "eco: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added, [llength $eco_touched_nets] nets rewired"

# Place and route what changed, then repair the new nets
eco_route_close $out
eco_repair_new

# Release the start cells and fill again
eco_finish $filler_cells $out/eco_fillers_removed.txt
check_placement -verbose
detailed_route -check_only -output_drc $out/eco_check.rpt

# Save the ECO layout
write_db $out/eco.odb
write_def $out/eco.def
puts "eco: written $out/eco.odb"
