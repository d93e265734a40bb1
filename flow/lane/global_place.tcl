# Lane global placement

source flow/platform.tcl
source flow/lane/settings.tcl
source flow/lane/scan.tcl
set out $::env(BUILD_DIR)
read_db $out/pdn.odb
set block [ord::get_db_block]

# Swap in the scan flops
scan_swap $block $scan_twins scan_en
global_connect

# Place once without the pins
global_placement -skip_io -density $place_density

# Place the pins near their logic
source flow/lane/pins.tcl

# Stitch the scan chains
scan_stitch $block $scan_chains $sync_first_stage $out/scan_chains.rpt

# Save the first placement
write_db $out/gpl.odb
write_def $out/gpl.def
write_verilog $out/gpl.v
puts "gpl: written $out/gpl.odb"
