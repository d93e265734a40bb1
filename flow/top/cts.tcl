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

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on the lanes' macro tree and clock them about 150 ps before the top's
# flops. They are hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size

# Find the leaf nets below a clock net
# A leaf net drives flop clock pins. The walk follows buffers only, so it never passes the hclk divider's gate.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$term getInst] getMaster]
      if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
        incr flops
      } elseif {[string match {BUF*} [$master getName]] && [$term isInputSignal]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# An SRAM clock pin loads 25 fF, so each gets a buffer of its own, fed from the net above the leaf buffer
# nearest to it. The SRAM is then clocked with the flops of that leaf.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "cts: no leaf net below [$root getName] for [$inst getName]" }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed from %s beside %s, %.1f um from its nearest flop" [$inst getName] [$parent getName] \
    [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
estimate_parasitics -placement
report_clock_latency -digits 1

# Even out the leaves
repair_clock_tree -no_timing
estimate_parasitics -placement

# Clock the hclk divider from the root of eclk
# hclk leaves the divider through its clock-to-output, an inverter and the AO22 gate, about 200 ps more than
# the gate's own eclk input. Fed from the root buffer, the divider brings the hclk flops level with eclk.
set divider [$block findInst $hclk_divider]
if {$divider eq "NULL"} { error "cts: no divider $hclk_divider" }
set root_net ""
foreach term [[[$block findBTerm eclk] getNet] getITerms] {
  if {[string match {BUF*} [[[$term getInst] getMaster] getName]]} {
    set root_net [[[$term getInst] findITerm Y] getNet]
  }
}
if {$root_net eq ""} { error "cts: no root buffer on eclk" }
set divider_clock [$divider findITerm CLK]
set old_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $root_net
puts "cts: $hclk_divider moved from [$old_net getName] to [$root_net getName]"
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
