# Top clock tree

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/place.odb
set block [ord::get_db_block]

# Read the constraints with scan_en free
# Shift paths then get hold repair in the same pass as functional ones.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Price clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the trees
# The SRAM clock pins stay on the register tree, where the builder clocks them with the flops around them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size

# Find the hclk divider and the cells between it and the gate
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set divider [$block findInst $hclk_divider]
set gate [$block findInst $hclk_gate]
if {$divider eq "NULL" || $gate eq "NULL"} { error "cts: no divider $hclk_divider or gate $hclk_gate" }
set divided [[$divider findITerm QN] getNet]
set chain {}
set net $divided
while {1} {
  set next ""
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && ([string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]])} {
      set next [$term getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}

# Give the divider's other loads a buffer of their own
# The divider's output also feeds its scan successor, which can lie far away, and that wire slowed hclk by
# about 100 ps. The clock path keeps a short wire to the gate.
set fanout [odb::dbInst_create $block [[ord::get_db] findMaster $hclk_fanout_buffer] hclk_divider_fanout]
set fanout_net [odb::dbNet_create $block hclk_divider_fanout_net]
[$fanout findITerm A] connect $divided
[$fanout findITerm Y] connect $fanout_net
foreach term [$divided getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || $inst eq $fanout || $inst eq [lindex $chain 0] || $inst eq $divider} continue
  $term disconnect
  $term connect $fanout_net
}
$divider swapMaster [[ord::get_db] findMaster $hclk_divider_master]

# Move the divider beside the gate
# The tree builder places the gate at the hclk flops, and the divider and its chain go next to it.
lassign [$gate getLocation] x y
foreach inst [concat [list $fanout $divider] $chain] {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Clock the divider from an early net of eclk near the gate
# hclk reaches its flops through the divider's clock-to-output, the gate and the hclk tree. The divider takes
# the eclk net nearby whose arrival puts the hclk flops nearest the mean of the eclk flops.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set eclk_mean [mean_arrival eclk]
set divider_clock [$divider findITerm CLK]
set hclk_behind [expr {[mean_arrival hclk] - [get_property [get_pins [$divider getName]/CLK] arrival_max_rise]}]
set target [expr {$eclk_mean - $hclk_behind}]
lassign [$gate getLocation] gx gy
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {clkbuf*_eclk} [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] bx by
  if {abs($bx - $gx) + abs($by - $gy) > $hclk_divider_reach * $dbu} continue
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
    set best $net
    set best_arrival $arrival
  }
}
if {$best eq ""} { error "cts: no eclk net within $hclk_divider_reach um of $hclk_gate" }
set old_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $best
puts [format "cts: %s moved from %s to %s, eclk flops at %.1f ps, hclk %.1f ps behind the divider, net at %.1f ps" \
  $hclk_divider [$old_net getName] [$best getName] $eclk_mean $hclk_behind $best_arrival]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
write_db $out/cts_tree.odb

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair slew and load on the new buffers
repair_design

# Repair setup, then hold
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing with the tree
report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/cts_hold.rpt
foreach corner $corners {
  puts "cts: corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the tree
write_db $out/cts.odb
write_def $out/cts.def
puts "cts: written $out/cts.odb"
