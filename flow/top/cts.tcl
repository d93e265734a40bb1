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
# The divider's output also feeds its scan successor and its next-state logic, which can lie far away, and
# those wires slowed hclk by about 100 ps. The buffer takes every load of the divider and of the chain's
# buffers but the chain itself, and the clock path keeps a short wire to the gate.
set fanout [odb::dbInst_create $block [[ord::get_db] findMaster $hclk_fanout_buffer] hclk_divider_fanout]
set fanout_net [odb::dbNet_create $block hclk_divider_fanout_net]
[$fanout findITerm A] connect $divided
[$fanout findITerm Y] connect $fanout_net
set net $divided
set inverted 0
foreach next [concat $chain [list $gate]] {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || $inst eq $next || $inst eq $fanout || ($inst eq $divider && $net eq $divided)} continue
    if {$inverted} { error "cts: [$inst getName] hangs on an inverted copy of $hclk_divider" }
    $term disconnect
    $term connect $fanout_net
  }
  if {$next eq $gate} break
  if {[string match {INV*} [[$next getMaster] getName]]} { set inverted [expr {!$inverted}] }
  set net [[$next findITerm Y] getNet]
}
$divider swapMaster [[ord::get_db] findMaster $hclk_divider_master]

# Keep one inverter between the divider and the gate
# The divider has only an inverted output, so the gate needs one inverter, and each buffer that placement
# added on the way cost about 25 ps.
set inverters [lmap inst $chain { expr {[string match {INV*} [[$inst getMaster] getName]] ? $inst : [continue]} }]
set kept [expr {[llength $inverters] % 2 ? [lindex $inverters end] : ""}]
set gate_input [$gate findITerm B1]
$gate_input disconnect
if {$kept eq ""} {
  $gate_input connect $divided
} else {
  [$kept findITerm A] disconnect
  [$kept findITerm A] connect $divided
  set kept_net [[$kept findITerm Y] getNet]
  foreach term [$kept_net getITerms] {
    if {[$term isInputSignal]} { error "cts: [[$term getInst] getName] hangs on the divider's inverter" }
  }
  $gate_input connect $kept_net
  $kept swapMaster [[ord::get_db] findMaster $hclk_inverter_master]
}
foreach inst $chain {
  if {$inst eq $kept} continue
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "cts: [llength $chain] cells between $hclk_divider and the gate, [expr {$kept eq "" ? 0 : 1}] kept"
set chain [expr {$kept eq "" ? {} : [list $kept]}]

# Move the divider beside the gate
# The tree builder places the gate at the hclk flops, and the inverter, the divider and its fanout buffer go
# next to it in that order.
lassign [$gate getLocation] x y
foreach inst [concat $chain [list $divider $fanout]] {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Feed the hclk leaves straight from the root
# The builder makes an H-tree of four levels for about a hundred flops. The root buffer beside the gate drives
# every leaf buffer over the wire about 40 ps sooner, so the buffers between them are removed.
proc clock_buffer_loads {net} {
  lmap term [$net getITerms] {
    expr {[$term isInputSignal] && [string match clkbuf* [[$term getInst] getName]] ? [$term getInst] : [continue]}
  }
}
set roots [clock_buffer_loads [[$gate findITerm Y] getNet]]
if {[llength $roots] != 1} { error "cts: $hclk_gate drives [llength $roots] tree buffers, not one" }
set root_net [[[lindex $roots 0] findITerm Y] getNet]
set pending [clock_buffer_loads $root_net]
set removed 0
while {[llength $pending]} {
  set pending [lassign $pending buffer]
  set net [[$buffer findITerm Y] getNet]
  set below [clock_buffer_loads $net]
  if {![llength $below] || [llength $below] < [llength [$net getITerms]] - 1 || [llength [$net getBTerms]]} continue
  foreach inst $below {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $root_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend pending {*}$below
  incr removed
}
puts "cts: hclk root drives [llength [clock_buffer_loads $root_net]] leaf buffers, $removed buffers between them removed"
estimate_parasitics -placement

# Clock the divider from an early net of eclk near the gate
# hclk reaches its flops through the divider's clock-to-output, the gate and the hclk tree. The divider takes
# the eclk net nearby whose arrival puts the hclk flops nearest the mean of the eclk flops, but no net ahead
# of the earliest eclk sink, an SRAM clock pin included: the divider is itself an eclk flop, and the skew
# across the block counts it.
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {[get_full_name [get_cells -of_objects $pin]] eq $::hclk_divider} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
proc mean_arrival {clock} {
  set arrivals [flop_arrivals $clock]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Find the eclk net within reach of the gate that arrives nearest a target and not before a bound
proc eclk_net_near {target bound} {
  set block [ord::get_db_block]
  set reach [expr {$::hclk_divider_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  lassign [[$block findInst $::hclk_gate] getLocation] gx gy
  set best ""
  set best_arrival 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {clkbuf*_eclk} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] bx by
    if {abs($bx - $gx) + abs($by - $gy) > $reach} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    if {$arrival < $bound} continue
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} { error "cts: no eclk net within $::hclk_divider_reach um of $::hclk_gate" }
  list $best $best_arrival
}

# Clone the clock gates whose tree reaches far
# The builder gives a gate's flops one tree from the gate, even where they lie hundreds of um apart. The
# placement estimate prices the long branch at the speed of the short one, but routed it lagged: one of the
# dealer's row bases reached nine of its flops 75 ps after the eclk mean in the first layout of run top-17,
# which put the skew across the block at 108 ps. A tree buffer that lies beyond reach of its gate gets a copy
# of the gate beside it, with the same enable, clocked from the eclk net nearby that arrives nearest the gate.
set eclk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {clkbuf*_eclk} [[$driver getInst] getName]]} continue
  lappend eclk_nets [list $net {*}[[$driver getInst] getLocation] \
    [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]]
}
proc eclk_net_at {x y reach target} {
  set best ""
  set best_arrival 0.0
  foreach entry $::eclk_nets {
    lassign $entry net bx by arrival
    if {abs($bx - $x) + abs($by - $y) > $reach} continue
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  list $best $best_arrival
}
set gate_arrivals [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    dict set gate_arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
}
set clone_reach [expr {$gate_clone_reach * $dbu}]
set net_reach [expr {$hclk_divider_reach * $dbu}]
set cloned 0
foreach gate_inst [$block getInsts] {
  if {![string match ICG* [[$gate_inst getMaster] getName]]} continue
  set gated [[$gate_inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set gate_name [$gate_inst getName]
  # The database escapes the brackets of bus indices in names, and the timer does not.
  set gate_arrival [dict get $gate_arrivals [string map {\\ {}} $gate_name]]
  lassign [$gate_inst getLocation] gx gy
  set copy 0
  foreach buffer [clock_buffer_loads $gated] {
    lassign [$buffer getLocation] bx by
    if {abs($bx - $gx) + abs($by - $gy) <= $clone_reach} continue
    lassign [eclk_net_at $bx $by $net_reach $gate_arrival] clock_net clock_arrival
    if {$clock_net eq ""} continue
    incr copy
    set clone [odb::dbInst_create $block [$gate_inst getMaster] "${gate_name}_copy$copy"]
    foreach term [$gate_inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {$pin in {CLK GCLK} || [$term getNet] eq "NULL"} continue
      [$clone findITerm $pin] connect [$term getNet]
    }
    [$clone findITerm CLK] connect $clock_net
    set branch [odb::dbNet_create $block "[$gated getName]_copy$copy"]
    $branch setSigType CLOCK
    [$clone findITerm GCLK] connect $branch
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $branch
    $clone setLocation $bx $by
    $clone setPlacementStatus PLACED
    puts [format "cts: %s copied beside %s, %.0f um away, clocked from %s at %.1f ps against %.1f ps" \
      $gate_name [$buffer getName] [expr {(abs($bx - $gx) + abs($by - $gy)) / double($dbu)}] [$clock_net getName] \
      $clock_arrival $gate_arrival]
    incr cloned
  }
}
puts "cts: $cloned clock gates copied"
estimate_parasitics -placement

set eclk_mean [mean_arrival eclk]
set eclk_earliest [tcl::mathfunc::min {*}[flop_arrivals eclk]]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "is_clock"] {
  set eclk_earliest [expr {min($eclk_earliest, [get_property $pin arrival_max_rise])}]
}
set divider_clock [$divider findITerm CLK]
set hclk_behind [expr {[mean_arrival hclk] - [get_property [get_pins [$divider getName]/CLK] arrival_max_rise]}]
lassign [eclk_net_near [expr {$eclk_mean - $hclk_behind}] $eclk_earliest] best best_arrival
set old_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $best
puts [format "cts: %s moved from %s to %s, eclk flops at %.1f ps (earliest sink %.1f), hclk %.1f ps behind the divider, net at %.1f ps" \
  $hclk_divider [$old_net getName] [$best getName] $eclk_mean $eclk_earliest $hclk_behind $best_arrival]
estimate_parasitics -placement

# Feed the gate's scan input from an eclk net that puts shifting hclk at the eclk mean
# In scan shift hclk is eclk through the gate's A1 pin, which the builder hangs on a leaf of its own, balanced
# against the tree below the gate as it was built. The shorter tree would bring the hclk flops ahead of the
# eclk flops in shift, where hold on the paths between them is repaired by nobody, because the layout times
# the functional mode only. The hclk flops then lie behind A1 by about what they lie behind B1.
set scan_input [$gate findITerm A1]
set shift_behind [expr {[mean_arrival hclk] - [get_property [get_pins $hclk_gate/B1] arrival_max_rise]}]
lassign [eclk_net_near [expr {$eclk_mean - $shift_behind}] 0.0] best best_arrival
set old_net [$scan_input getNet]
set old_name [$old_net getName]
set old_arrival [get_property [get_pins $hclk_gate/A1] arrival_max_rise]
if {$best ne $old_net} {
  $scan_input disconnect
  $scan_input connect $best
  set old_driver [[$old_net getFirstOutput] getInst]
  if {[llength [$old_net getITerms]] == 1 && [string match {clkbuf*_eclk} [$old_driver getName]]} {
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  }
}
puts [format "cts: %s/A1 moved from %s at %.1f ps to %s at %.1f ps, hclk %.1f ps behind it" \
  $hclk_gate $old_name $old_arrival [$best getName] $best_arrival $shift_behind]

# Clock the eclk lockup latches from leaves near the mean
# A lockup latch launches its lane chain's scan output, so sign-off counts it among the port registers, whose
# clocks must lie within 50 ps of the mean. The builder hangs them on leaves up to 46 ps late (run top-14),
# and a latch opens on the falling edge, which reaches it 10 to 20 ps after the rising one. Each latch takes
# the ungated eclk leaf within reach whose falling edge, less half the period, lies nearest the flops' mean.
set eclk_mean [mean_arrival eclk]
set eclk_half [expr {[get_property [get_clocks eclk] period] / 2.0}]
set eclk_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {clkbuf*_eclk} [[$driver getInst] getName]]} continue
  set clocks_flop 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && ![string match {ICG*} [[[$term getInst] getMaster] getName]]} {
      set clocks_flop 1
      break
    }
  }
  if {!$clocks_flop} continue
  lassign [[$driver getInst] getLocation] x y
  set arrival [expr {[get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_fall] - $eclk_half}]
  lappend eclk_leaves [list $net $x $y $arrival]
}
if {![llength $eclk_leaves]} { error "cts: no eclk leaf found for the lockup latches" }
set moved_latches 0
foreach latch [$block getInsts] {
  if {![string match lockup_lane* [$latch getName]]} continue
  set clock_term [$latch findITerm CLK]
  set old_net [$clock_term getNet]
  set old_driver [$old_net getFirstOutput]
  if {$old_driver eq "NULL" || ![string match {clkbuf*_eclk} [[$old_driver getInst] getName]]} continue
  set old_arrival [expr {[get_property [get_pins [$latch getName]/CLK] arrival_max_fall] - $eclk_half}]
  lassign [$latch getLocation] lx ly
  set best $old_net
  set best_arrival $old_arrival
  foreach leaf $eclk_leaves {
    lassign $leaf net x y arrival
    if {abs($x - $lx) + abs($y - $ly) > $lockup_reach * $dbu} continue
    if {abs($arrival - $eclk_mean) < abs($best_arrival - $eclk_mean)} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best ne $old_net} {
    $clock_term disconnect
    $clock_term connect $best
    incr moved_latches
  }
  puts [format "cts: %s from %s at %+.1f ps to %s at %+.1f ps against the flops' mean" [$latch getName] \
    [$old_net getName] [expr {$old_arrival - $eclk_mean}] [$best getName] [expr {$best_arrival - $eclk_mean}]]
}
puts "cts: $moved_latches lockup latches moved to other eclk leaves"
estimate_parasitics -placement

# Clock the mclk lockup latches near their lanes' registers
# The memory ports' budgets count from the later and the earlier of the lane's registers and the latches, so a
# latch that lags its lane stretches every output's hold budget by the lag. The builder balanced the latches
# against the lanes' pins and left them about 40 ps behind the lanes' registers (run top-16), which cost the
# outputs thousands of hold cells. Each latch takes the mclk net within reach whose falling edge, less half
# the period, lies nearest its lane's registers.
set mclk_half [expr {[get_property [get_clocks mclk] period] / 2.0}]
set mclk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {clkbuf*_mclk} [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  set arrival [expr {[get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_fall] - $mclk_half}]
  lappend mclk_nets [list $net $x $y $arrival]
}
if {![llength $mclk_nets]} { error "cts: no mclk net found for the lockup latches" }

# Give each mclk latch a buffer beside it
# Hung straight on trunk nets, four latches shared one net up to 100 um from its driver and saw 63 ps of clock
# slew at TT (run top-17, limit 60). A buffer beside the latch keeps its clock pin on a short wire, and its
# delay counts in the choice of net below.
set latch_buffers {}
foreach latch [$block getInsts] {
  if {![regexp {^lockup_lane(\d+)_} [$latch getName] -> lane]} continue
  set clock_term [$latch findITerm CLK]
  set old_net [$clock_term getNet]
  set old_driver [$old_net getFirstOutput]
  if {$old_driver eq "NULL" || ![string match {clkbuf*_mclk} [[$old_driver getInst] getName]]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $mclk_lockup_buffer] "[$latch getName]_clkbuf"]
  set leaf [odb::dbNet_create $block "[$latch getName]_clk"]
  $leaf setSigType CLOCK
  $clock_term disconnect
  $clock_term connect $leaf
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm A] connect $old_net
  lassign [$latch getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  lappend latch_buffers [list $latch $lane $buffer]
}
if {![llength $latch_buffers]} { error "cts: no mclk lockup latch found" }
estimate_parasitics -placement

# Choose each latch buffer's net
set moved_latches 0
foreach entry $latch_buffers {
  lassign $entry latch lane buffer
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  set lane_pin [get_pins u_lane$lane/mclk]
  set target [expr {[get_property $lane_pin arrival_max_rise] + [lane_insertion mclk SS $lane_pin]}]
  set old_arrival [expr {[get_property [get_pins [$latch getName]/CLK] arrival_max_fall] - $mclk_half}]
  set buffer_delay [expr {[get_property [get_pins [$latch getName]/CLK] arrival_max_fall] - \
    [get_property [get_pins [$buffer getName]/A] arrival_max_fall]}]
  lassign [$latch getLocation] lx ly
  set best $old_net
  set best_arrival $old_arrival
  foreach candidate $mclk_nets {
    lassign $candidate net x y arrival
    if {abs($x - $lx) + abs($y - $ly) > $mclk_lockup_reach * $dbu} continue
    if {abs($arrival + $buffer_delay - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival [expr {$arrival + $buffer_delay}]
    }
  }
  if {$best ne $old_net} {
    $input disconnect
    $input connect $best
    incr moved_latches
  }
  puts [format "cts: %s from %s at %+.1f ps to %s at %+.1f ps against lane %d's registers, buffer %.1f ps" \
    [$latch getName] [$old_net getName] [expr {$old_arrival - $target}] [$best getName] \
    [expr {$best_arrival - $target}] $lane $buffer_delay]
}
puts "cts: $moved_latches lockup latches moved to other mclk nets"

# Remove the clock buffers left without loads
set removed_buffers 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match {clkbuf_*} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    lappend idle $inst $output
  }
  if {![llength $idle]} break
  foreach {inst output} $idle {
    puts "cts: [$inst getName] removed, it clocks nothing"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed_buffers
  }
}
puts "cts: $removed_buffers idle clock buffers removed"
estimate_parasitics -placement

# Reorder the top's chains by clock leaf
# Stitching by location left most shift paths between flops on different leaves, where skew made them miss
# hold. Each chain keeps its flops, ports and end flops, and now runs leaf by leaf, so only the hops between
# leaves see skew.
proc scan_loads {net} {
  set loads {}
  set ends 0
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} { set ends 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  list $loads $ends
}

proc scan_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set seen {}
  while {1} {
    lassign [scan_loads $net] loads ends
    if {[llength $loads] == 0} break
    if {[llength $loads] != 1 || [dict exists $seen [lindex $loads 0]]} {
      error "cts: chain $chain forks or loops after [llength $order] flops"
    }
    set inst [lindex $loads 0]
    dict set seen $inst 1
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ends || [llength $order] == 0} {
    error "cts: chain $chain does not reach scan_out\[$chain\] after [llength $order] flops"
  }
  return $order
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find a short path from start through every point to end
proc scan_tour {points start end} {
  set count [llength $points]

  # Take the nearest point next
  set left {}
  for {set index 0} {$index < $count} {incr index} { lappend left $index }
  set path [list $start]
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_length -1
    set position 0
    foreach index $left {
      set length [distance $here [lindex $points $index]]
      if {$best_length < 0 || $length < $best_length} {
        set best $position
        set best_length $length
      }
      incr position
    }
    set index [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $index
    set here [lindex $points $index]
    lappend path $here
  }
  lappend path $end

  # Reverse a stretch wherever that shortens the path
  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          set order [lreplace $order $i [expr {$j - 1}] {*}[lreverse [lrange $order $i [expr {$j - 1}]]]]
          set b [lindex $path [expr {$i + 1}]]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
  }
  return $order
}

proc scan_hops {order} {
  set changes 0
  set length 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr changes }
      set length [expr {$length + [distance [centre $previous] [centre $inst]]}]
    }
    set previous $inst
  }
  list $changes $length
}

proc scan_reorder {block chains first_stage_pattern report taps} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $report w]
  foreach {chain clock} $chains {
    set old [scan_trace $block $chain]

    # Keep each synchronizer pair together
    # The stitch put every second stage right behind its first stage, so no chain ends on a first stage.
    set units {}
    for {set index 0} {$index < [llength $old]} {incr index} {
      set inst [lindex $old $index]
      if {[string match $first_stage_pattern [$inst getName]] && $index + 1 < [llength $old]} {
        incr index
        lappend units [list $inst [lindex $old $index]]
      } else {
        lappend units [list $inst]
      }
    }

    # Group the middle units by the net on their clock pins
    set first [lindex $units 0]
    set last [lindex $units end]
    set groups {}
    foreach unit [lrange $units 1 end-1] {
      dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }

    # Place each group at its leaf buffer
    set leaves {}
    set places {}
    dict for {net members} $groups {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend places [centre [$driver getInst]]
      } else {
        set x 0
        set y 0
        foreach unit $members {
          lassign [centre [lindex $unit 0]] ux uy
          incr x $ux
          incr y $uy
        }
        lappend places [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      }
      lappend leaves $net
    }

    # Tour the leaves from the first flop to the last, and the flops of each leaf toward the next leaf
    set start [centre [lindex $first end]]
    set finish [centre [lindex $last 0]]
    set leaf_order [scan_tour $places $start $finish]
    set new $first
    set here $start
    for {set position 0} {$position < [llength $leaf_order]} {incr position} {
      set members [dict get $groups [lindex $leaves [lindex $leaf_order $position]]]
      if {$position + 1 < [llength $leaf_order]} {
        set toward [lindex $places [lindex $leaf_order [expr {$position + 1}]]]
      } else {
        set toward $finish
      }
      set points [lmap unit $members { centre [lindex $unit 0] }]
      foreach index [scan_tour $points $here $toward] {
        set unit [lindex $members $index]
        lappend new {*}$unit
        set here [centre [lindex $unit end]]
      }
    }
    lappend new {*}$last
    if {[lsort $new] ne [lsort $old]} {
      error "cts: chain $chain lost or gained flops in the new order"
    }

    # Reconnect every scan input whose predecessor changed
    # A scan input hangs on its predecessor's QN net, unless taps names another net for that flop.
    set predecessor {}
    set previous ""
    foreach inst $old {
      dict set predecessor $inst $previous
      set previous $inst
    }
    set freed {}
    set moved 0
    set previous ""
    foreach inst $new {
      if {$previous ne "" && [dict get $predecessor $inst] ne $previous} {
        set input [$inst findITerm SI]
        lappend freed [$input getNet]
        $input disconnect
        if {[dict exists $taps [$previous getName]]} {
          $input connect [dict get $taps [$previous getName]]
        } else {
          $input connect [[$previous findITerm QN] getNet]
        }
        incr moved
      }
      set previous $inst
    }

    # Remove the buffers that now drive nothing
    set removed 0
    set gone {}
    foreach net $freed {
      while {![dict exists $gone $net] && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set upstream [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set gone $net 1
        incr removed
        set net $upstream
      }
    }

    # Report the chain in the stitch's format
    lassign [scan_hops $old] old_changes old_length
    lassign [scan_hops $new] new_changes new_length
    puts [format "cts: chain %d on %s, %d flops on %d leaves, %d leaf changes before and %d after, shift wire %.0f um before and %.0f um after, %d scan inputs moved, %d buffers removed" \
      $chain $clock [llength $new] [dict size $groups] $old_changes $new_changes \
      [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}] $moved $removed]
    puts $channel "chain $chain clock $clock length [llength $new] first [[lindex $new 0] getName] last [[lindex $new end] getName]"
    foreach inst $new {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
}

# Keep the divider's successor on the fanout buffer, off hclk
scan_reorder $block $scan_chains $sync_first_stage $out/scan_chains.rpt [dict create [$divider getName] $fanout_net]

# Put the scan ports' buffers at their pins
# A chain's end flop can lie across the die from its port, and the placer left that port's buffer halfway,
# where repair cannot buffer the wire that the kept buffer drives. At its pin, repair buffers the flop's side.
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set pin [$bterm getBBox]
  foreach term [[$bterm getNet] getITerms] {
    set inst [$term getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax]) / 2))}]
    $inst setLocation $x $y
    incr moved_buffers
  }
}
puts "cts: $moved_buffers scan port buffers moved to their pins"

# Save the tree before repair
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
