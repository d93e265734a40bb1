# Lane floorplan

source flow/platform.tcl
source flow/lane/settings.tcl
set out $::env(BUILD_DIR)

# Read the netlist
read_verilog $::env(NETLIST)
link_design $lane_top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the synthesized cell area
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}
set logic_area [cell_area $block]
puts [format "floorplan: %d cells, %.1f um2" [llength [$block getInsts]] $logic_area]

# Size the die at the starting utilization, with the taps of a first pass counted in
# The width solves (w - 2 mx) (h w - 2 my) = core area for a die of h:1.
# The die is rounded to whole steps of the site, track and row grids, so utilization lands within half a point.
set tap_area 0.0
foreach pass {1 2} {
  set core_area [expr {($logic_area + $tap_area) / $utilization}]
  set linear [expr {2 * $core_margin_y + 2 * $height_per_width * $core_margin_x}]
  set constant [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
  set die_width [expr {($linear + sqrt($linear * $linear - 4 * $height_per_width * $constant)) / (2 * $height_per_width)}]
  set die_width [expr {$die_step_x * round($die_width / $die_step_x)}]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set die_height [expr {$die_step_y * round(($core_area / $core_width + 2 * $core_margin_y) / $die_step_y)}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

  # Insert taps and end caps
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
  set tap_area [expr {[cell_area $block] - $logic_area}]
  puts [format "floorplan: pass %d, die %.3f x %.3f um, taps %.1f um2" $pass $die_width $die_height $tap_area]
  if {$pass == 1} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
    }
  }
}

# Report the starting utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: utilization %.2f%% (cells and taps over core)" [expr {100.0 * [cell_area $block] / $core_area}]]

# Lay the routing tracks
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins
source flow/lane/pins.tcl

# Save the floorplan
write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: written $out/floorplan.odb"
