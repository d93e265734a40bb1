# Lane functional ECO, output edges

source flow/lane/corners.tcl
source flow/lane/settings.tcl
source flow/lane/route_settings.tcl
source flow/eco_edit.tcl
set out $::env(BUILD_DIR)
read_db $out/eco.odb

# Read the constraints against the built tree, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Time the routed ECO lane
extract_parasitics
write_spef $out/fix_start.spef
read_spef $out/fix_start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold every cell of the ECO layout and open the edit session
eco_hold_start
source tools/eco_route.tcl
eco_route_open

# Buffer the slow outputs halfway along their wires
# The ECO's new route takes the staging outputs round the crowded M5 columns on up to 60 um of M6, so
# their wires from the staging writer in the south to the north edge grew from about 140 um to 200 um,
# and their edge at SS from 250 ps to 337 ps, over the top's limit of 320 ps. The lane's repair leaves
# the nets of the held output buffers as they are. An edge of 200 ps at the pin leaves the top's short
# wire to the staging unit its share. The buffers go in here, on the routed lane, because a new route
# of the whole lane around them moved other frozen nets by as much.
proc box_center {box} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

set output_edge_limit 200
set output_buffers 0
foreach port [all_outputs] {
  if {[get_property $port slew_max] <= $output_edge_limit} {
    continue
  }
  set bterm [sta::sta_to_db_port $port]
  set net [$bterm getNet]
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [box_center [$term getBBox]]
    }
  }
  lassign $driver driver_x driver_y
  lassign [box_center [$bterm getBBox]] pin_x pin_y
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port -buffer_name output_halfway \
    -net_name output_halfway -location [list [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]]
  lappend ::eco_new_cells $buffer
  lappend ::eco_touched_names [$net getName] [[$bterm getNet] getName]
  incr output_buffers
}
puts "eco: $output_buffers outputs over $output_edge_limit ps at SS buffered halfway"

# Place and route the buffers, then repair their nets
eco_route_close $out
set routed_repair_rounds 3
set routed_setup_margin 45
set routed_hold_margin $hold_margin
eco_repair_new

# Release the cells and fill again
eco_finish $filler_cells $out/fix_fillers_removed.txt
check_placement -verbose
detailed_route -check_only -output_drc $out/fix_check.rpt

# Save the repaired layout
write_db $out/fix.odb
write_def $out/fix.def
puts "eco: written $out/fix.odb"
