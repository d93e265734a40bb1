# Top power grid

source flow/platform.tcl
source flow/top/settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/floorplan.odb

# Join the supplies of cells, SRAMs and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails and straps
# The M7 straps are the top's supply pins and cross every lane, whose own grid ends in M6 straps. V6 cuts get
# a pitch of 0.34 by 0.08 um, because the stock arrays space them 34 nm apart where the rules ask for 45.
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing 0.192 -pitch $m7_strap_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the lanes' M6 straps from M7
define_pdn_grid -name lanes -macro -cells gdma_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the SRAMs' M4 pins from the M5 straps over them
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_128x64} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $out/pdn.odb
write_def $out/pdn.def
puts "pdn: written $out/pdn.odb"
