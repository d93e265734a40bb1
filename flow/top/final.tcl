# Top final layout and extraction

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/$::env(ROUTED_STAGE).odb

# Write the layout before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: written $out/final.odb, final.def and final.v"

# Extract the routed wires
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $out/final.spef
read_spef $out/final.spef

# Read the constraints on the extracted wires, so that the budgets count from the routed clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report functional timing at each corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/final_hold.rpt
foreach corner $corners {
  puts "final: corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "final: written $out/final.spef"
