# Top floorplan

source flow/platform.tcl
source flow/top/settings.tcl
set out $::env(BUILD_DIR)

# Read the blocks' views and the netlist
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_box [$lib findSite $site] }
}
set site_width [expr {double([$site_box getWidth]) / $dbu}]
set row_height [expr {double([$site_box getHeight]) / $dbu}]

# Sort the blocks by kind
# Lanes and staging SRAMs carry their lane number as the first number in their names, and the staging buffer
# as the last.
set lanes [dict create]
set staging [dict create]
set tlb_ways {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  switch [[$inst getMaster] getName] {
    gdma_lane {
      dict set lanes [lindex $numbers 0] $inst
    }
    fakeram_256x128 {
      dict set staging [lindex $numbers 0] [lindex $numbers end] $inst
    }
    fakeram7_128x64 {
      lappend tlb_ways [list $name $inst]
    }
  }
}
if {[dict size $lanes] != 8 || [dict size $staging] != 8 || [llength $tlb_ways] != 4} {
  error "floorplan: expected 8 lanes, 8 staging pairs and 4 TLB ways, found [dict size $lanes],\
         [dict size $staging] and [llength $tlb_ways]"
}
dict for {lane pair} $staging {
  if {[dict size $pair] != 2} {
    error "floorplan: lane $lane has staging SRAMs [lmap inst [dict values $pair] { $inst getName }]"
  }
}
set tlb_ways [lmap way [lsort -index 0 $tlb_ways] { lindex $way 1 }]

# Measure the netlist
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set staging_master [[dict get $staging 0 0] getMaster]
set sram_width [expr {double([$staging_master getWidth]) / $dbu}]
set sram_height [expr {double([$staging_master getHeight]) / $dbu}]
set way_master [[lindex $tlb_ways 0] getMaster]
set way_width [expr {double([$way_master getWidth]) / $dbu}]
set way_height [expr {double([$way_master getHeight]) / $dbu}]
puts [format "floorplan: cells %.0f um2, blocks %.0f um2, lane %.2f x %.2f um" \
        $cell_area $block_area $lane_width $lane_height]

# Stack the rows from south to north
# Heights are whole rows. The gap above the lanes carries the buses between the lanes and the top logic, and
# the north band holds the tile stream's output registers.
proc rows {length} {
  global row_height
  expr {ceil($length / $row_height - 1e-6) * $row_height}
}
set margin [rows $core_margin]
set lane_y [rows $south_strip]
set staging_y [expr {$lane_y + [rows $lane_height] + [rows $lane_gap]}]
set tlb_y [expr {$staging_y + [rows $sram_height] + [rows $staging_gap]}]
set die_height [expr {$tlb_y + 2 * [rows $way_height] + [rows $way_gap] + [rows $north_band] + $margin}]

# Size the die for the starting utilization
# The lanes and SRAMs count as blocks, and the width follows from the core area at that height. A first pass
# measures the taps, which the second pass counts in.
set core_height [expr {$die_height - 2 * $margin}]
set lane_pitch [expr {floor(($lane_width + $channel_limit) / $macro_step) * $macro_step}]
set channel [expr {$lane_pitch - $lane_width}]
set tap_area 0.0
foreach pass {1 2} {
  set core_width [expr {($cell_area + $block_area + $tap_area) / $utilization / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]

  # Lay out the lane row
  # Lanes step by whole multiples of the site and M5 track pitches, so that every copy keeps its pins on the
  # top's tracks. Channels are the widest that the limit then allows, the east strip matches them, and the
  # west band takes the rest of the width.
  set west_band [expr {$core_width - 8 * $lane_width - 8 * $channel}]
  if {$west_band < 20.0} {
    error [format "floorplan: west band of %.1f um is too narrow" $west_band]
  }
  set lane_x0 [expr {floor(($margin + $west_band) / $macro_step) * $macro_step}]
  puts [format "floorplan: pass %d, die %.2f x %.2f um, west band %.2f um, channels %.2f um" \
          $pass $die_width $die_height $west_band $channel]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Place the lanes
  for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$lane_x0 + $lane * $lane_pitch}]
    place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $x $lane_y] -orientation R0
  }

  # Place each lane's staging pair above it
  # Buffer 0 is mirrored so that both pin edges face the staging channel in the middle of the lane.
  for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$lane_x0 + $lane * $lane_pitch}]
    place_macro -macro_name [[dict get $staging $lane 0] getName] -location [list $x $staging_y] -orientation MY
    place_macro -macro_name [[dict get $staging $lane 1] getName] \
      -location [list [expr {$x + $lane_width - $sram_width}] $staging_y] -orientation R0
  }

  # Place the shared TLB above lanes 3 and 4
  # Ways 0 and 1 form the west column, mirrored, and ways 2 and 3 the east one, so that every pin edge faces the
  # lookup logic in the channel between the columns.
  set row_centre [expr {$lane_x0 + 4 * $lane_pitch - $channel / 2}]
  set west_x [expr {floor(($row_centre - $channel / 2 - $way_width) / $site_width) * $site_width}]
  set east_x [expr {$west_x + $way_width + $channel}]
  foreach way $tlb_ways column {0 0 1 1} level {0 1 0 1} {
    set x [expr {$column ? $east_x : $west_x}]
    set y [expr {$tlb_y + $level * ([rows $way_height] + [rows $way_gap])}]
    place_macro -macro_name [$way getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
  }

  # Cut rows and place taps
  # The halos keep cells off the macro edges. The stock tap placement leaves rows under 14 um beside a macro
  # without taps, so the taps are placed by script.
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  source flow/top/taps.tcl

  # Measure the taps, and after the first pass clear them and free the blocks
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$pass == 1 && [$master isBlock]} { $inst setPlacementStatus PLACED }
    if {[$master getType] ne "CORE_WELLTAP"} continue
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$pass == 1} { odb::dbInst_destroy $inst }
  }
  puts [format "floorplan: pass %d, taps %.0f um2" $pass $tap_area]
}

# Report the starting utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$cell_area + $block_area + $tap_area}]
puts [format "floorplan: utilization %.2f%% (cells, taps and blocks over core)" [expr {100.0 * $used / $core_area}]]

# Keep the top's logic out of the channels between lanes
# Once the tile slice filled the north band, the placer spread shared-TLB logic 150 um down the channel between
# lanes 3 and 4, and its wires then overflowed at the channel's mouth and detoured by up to 440 ps (run top-14).
# Soft blockages keep global placement out of the channels, while the clock trunk and repair buffers may still
# use them.
set lane_bottom [expr {int(round($lane_y * $dbu))}]
set lane_top [expr {int(round(($lane_y + $lane_height) * $dbu))}]
for {set lane 0} {$lane < 7} {incr lane} {
  set x0 [expr {int(round(($lane_x0 + $lane * $lane_pitch + $lane_width) * $dbu))}]
  set x1 [expr {int(round(($lane_x0 + ($lane + 1) * $lane_pitch) * $dbu))}]
  set channel_blockage [odb::dbBlockage_create $block $x0 $lane_bottom $x1 $lane_top]
  $channel_blockage setSoft
}
puts "floorplan: soft blockages over the 7 channels between lanes"

# Place the pins
# Each lane's tile word and byte enables leave straight above it, and each memory port straight below its lane.
# eclk and mclk enter from the south in the channel between lanes 3 and 4.
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {$lane_x0 + $lane * $lane_pitch}]
  set x1 [expr {$x0 + $lane_width}]
  set word [get_ports [list "tile_tdata\[[expr {128 * $lane + 127}]:[expr {128 * $lane}]\]" \
                           "tile_tkeep\[[expr {16 * $lane + 15}]:[expr {16 * $lane}]\]"]]
  set_io_pin_constraint -pin_names $word -region top:$x0-$x1
  set_io_pin_constraint -pin_names [get_ports mem${lane}_*] -region bottom:$x0-$x1
}
set_io_pin_constraint -pin_names [get_ports {tile_tvalid tile_tready tile_tlast tile_tuser*}] \
  -region top:[expr {$row_centre - 20}]-[expr {$row_centre + 20}]
set_io_pin_constraint -pin_names [get_ports {eclk mclk}] \
  -region bottom:[expr {$row_centre - $channel / 2}]-[expr {$row_centre + $channel / 2}]
set_io_pin_constraint -pin_names [get_ports {walk_*}] -region left:[expr {$tlb_y - 40}]-[expr {$die_height - 10}]
set_io_pin_constraint -pin_names [get_ports {idx_*}] -region left:[expr {$lane_y + 60}]-[expr {$tlb_y - 40}]
set_io_pin_constraint -pin_names [get_ports {ring_* rclk rrst_n}] -region left:[expr {$lane_y + 10}]-[expr {$lane_y + 60}]
set_io_pin_constraint -pin_names [get_ports {scan_* erst_n mrst_n}] -region left:2-[expr {$lane_y + 10}]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2

# Save the floorplan
write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: written $out/floorplan.odb"
