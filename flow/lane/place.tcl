# Lane placement

source flow/platform.tcl
source flow/lane/settings.tcl
set out $::env(BUILD_DIR)
read_db $out/gpl.odb

# Read the constraints
# They name the scan flops, which are swapped in by the global placement stage.
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports

# Place with timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design
report_net scan_en

# Legalize
detailed_placement
improve_placement
estimate_parasitics -placement

# Repair setup by sizing and buffering
# Hold waits for the clock tree, which sets the skews that it depends on.
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slow-corner timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place_hold.rpt
report_checks -path_delay max -from [get_clocks eclk] -to [get_clocks mclk] -group_path_count 5 -digits 1 > $out/place_crossings.rpt
report_checks -path_delay max -from [get_clocks mclk] -to [get_clocks eclk] -group_path_count 5 -digits 1 >> $out/place_crossings.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the placement
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
puts "place: written $out/place.odb"
