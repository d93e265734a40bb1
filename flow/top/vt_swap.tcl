# Top SLVT recovery on the routed layout

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/eco.odb
set block [ord::get_db_block]

# Time the routed wires
source $platform/setRC.tcl
puts "vt: extracting the routed wires"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/vt_routed.spef
read_spef $out/vt_routed.spef

# Read the constraints against the built tree, with scan_en free
# The port budgets count from the mean clock arrival, which the constraints measure when they are read. Read
# before extraction, they took it without wire delay, about 10 ps early on eclk at SS, and the stage spent
# margin on input paths that sign-off then missed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

proc stop {text} {
  puts "vt: FAIL: $text"
  exit 1
}

# Count the standard cells by flavor
proc flavor_counts {} {
  set counts [dict create SL 0 L 0 R 0 cells 0]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    dict incr counts cells
    if {[regexp {_(SL|L|R)$} $master -> flavor]} { dict incr counts $flavor }
  }
  return $counts
}

proc slvt_share {counts} {
  return [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
}

# Collect the endpoints under a slack
proc endpoints_under {side scene limit} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [list [get_property $path_end slack] $path_end]
  }
  return $ends
}

# Find the endpoints that a swap made worse
# An endpoint fails once it falls under its limit, or, if it was under the limit before the stage, once it
# falls below its own slack of that time.
proc broken_endpoints {side scene limit baseline} {
  set broken {}
  dict for {pin entry} [endpoints_under $side $scene $limit] {
    lassign $entry slack path_end
    if {[dict exists $baseline $pin] && $slack >= [lindex [dict get $baseline $pin] 0] - 0.01} continue
    lappend broken $path_end
  }
  return $broken
}

# Find the lane inputs that only flat timing bounds
# The lanes' views have no check at their reset and synchronizer inputs, so the top sees no slack there. The
# latest arrival at each such pin must not grow, or the flat path from erst_n misses its bound.
proc untimed_lane_inputs {} {
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      set arrival [get_property $pin arrival_max]
      if {([string is double -strict $slack] && abs($slack) < 1e20) || ![string is double -strict $arrival] ||
          abs($arrival) >= 1e20} continue
      dict set pins [get_full_name $pin] $arrival
    }
  }
  return $pins
}

# A swap beside such a path moves its arrival by a fraction of a picosecond through slews and loads, which
# flat timing then judges, so only a growth over 1 ps counts as broken.
set vt_lane_input_growth 1.0
proc later_lane_inputs {baseline} {
  set broken {}
  dict for {name arrival} $baseline {
    if {[get_property [get_pins $name] arrival_max] <= $arrival + $::vt_lane_input_growth} continue
    set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $name] -unconstrained -group_path_count 1 \
                            -endpoint_path_count 1] 0]
    if {$path_end eq ""} { stop "no path to $name, whose arrival grew" }
    lappend broken $path_end
  }
  return $broken
}

proc path_instances {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_property $pin instance]]
  }
  return $names
}

proc path_neighbours {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] { lappend names [get_full_name [get_property $pin instance]] }
  }
  return $names
}

# Find the worst endpoint
# A lockup latch that borrows shows zero slack at its input, so the worst setup is taken at a flop or port.
proc worst_path {side scene} {
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
                      -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    if {$side eq "max" && ![get_property $endpoint is_port] &&
        [string match {D[HL]L*} [[[$::block findInst [get_full_name [get_property $endpoint instance]]] getMaster] getName]]} continue
    return [list [get_property $path_end slack] [get_full_name $endpoint]]
  }
  stop "no $side path at $scene"
}

proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [string trim $text]
}

# Swap one cell
# The port buffers are dont_touch only to keep repair from taking them out, so they are freed for the swap
# and fixed again.
proc swap {name flavor} {
  set master [dict get $::original $name]
  set target [regsub {_SL$} $master "_$flavor"]
  if {[get_lib_cells -quiet */$target] eq ""} { stop "no timing view of $target for $name" }
  set cell [get_cells $name]
  set fixed [dict exists $::port_buffers $name]
  if {$fixed} { unset_dont_touch $cell }
  if {![replace_cell $cell [get_lib_cells */$target]]} { stop "$name could not take $target" }
  if {$fixed} { set_dont_touch $cell }
  dict set ::current $name $flavor
}

# Read the state before the stage
set counts_before [flavor_counts]
set setup_before [endpoints_under max SS $routed_setup_margin]
lassign [worst_path max SS] setup_worst_before setup_endpoint_before
lassign [worst_path min FF] hold_before hold_endpoint_before
set hold_baseline [endpoints_under min FF $hold_before]
if {[limit_violations] ne ""} { stop "slew, load or fanout limits fail before the stage" }
set lane_inputs [untimed_lane_inputs]
if {![dict size $lane_inputs]} { stop "no untimed lane input found" }
puts "vt: [dict size $lane_inputs] lane inputs without a check keep their latest arrival"
puts [format "vt: before %d SLVT cells, %.2f%% of %d, %d setup endpoints at SS under %s ps, worst hold at FF %.1f ps" \
  [dict get $counts_before SL] [slvt_share $counts_before] [dict get $counts_before cells] [dict size $setup_before] \
  $routed_setup_margin $hold_before]

# List the SLVT cells that may change
# Clock network cells stay, because a slower one would move the tree. Other dont_touch cells stay too.
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match {BUF*} [[$inst getMaster] getName]]} { dict set port_buffers [$inst getName] 1 }
  }
}
# Keep the reset trees
# The path from erst_n into u_lane7 runs to a pin that the lane's view does not check, so only flat timing
# bounds it, by 1000 ps. It is left as the routed repair built it.
set reset_cells [dict create]
set nets [lmap port {erst_n mrst_n rrst_n} { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] ||
        [dict exists $reset_cells [$inst getName]]} continue
    dict set reset_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
puts "vt: [dict size $reset_cells] buffers on the reset trees stay"

# Keep the scan ports' wires
# In functional mode a scan port has a budget of 100 ps, which the top's timing counts from the mean of the
# top's own flops and flat timing from the mean of all flops, about 80 ps earlier. The buffers between a scan
# port and its chain's end flop or latch therefore stay as the routed repair built them (run top-16 missed
# flat setup on scan_out[34] by 29.7 ps after their swap).
set scan_cells [dict create]
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
  set pending [list [$bterm getNet]]
  set forward [string match {scan_in*} [$bterm getName]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $scan_cells [$inst getName]]} continue
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      dict set scan_cells [$inst getName] 1
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend pending [$other getNet] }
      }
    }
  }
}
puts "vt: [dict size $scan_cells] buffers on the scan ports' wires stay"
set original [dict create]
set current [dict create]
set kept_clock 0
set kept_fixed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
  }
  if {$clock_cell} {
    incr kept_clock
    continue
  }
  if {[dict exists $reset_cells [$inst getName]] || [dict exists $scan_cells [$inst getName]] || ([$inst isDoNotTouch] && ![dict exists $port_buffers [$inst getName]])} {
    incr kept_fixed
    continue
  }
  dict set original [$inst getName] $master
  dict set current [$inst getName] SL
}
puts "vt: [dict size $original] SLVT cells may change, $kept_clock on the clock network and $kept_fixed on reset trees or dont_touch stay"

proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swap in batches, most slack first
# Each cell goes to the first flavor whose headroom its worst setup slack covers. After each batch the cells
# on a broken path step back one flavor, half of them at a time, until no endpoint is worse.
set untried [dict keys $original]
set batch_number 0
while {[llength $untried]} {
  set ranked {}
  set rest {}
  foreach name $untried {
    set slack [cell_slack $name]
    set choice ""
    foreach flavor $vt_recovery_flavors {
      if {$slack >= $routed_setup_margin + [dict get $vt_recovery_headroom $flavor]} {
        set choice $flavor
        break
      }
    }
    if {$choice ne ""} { lappend ranked [list $name $slack $choice] }
  }
  if {![llength $ranked]} break
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set batch [lrange $ranked 0 $vt_recovery_batch-1]
  set untried [lmap entry [lrange $ranked $vt_recovery_batch end] { lindex $entry 0 }]
  incr batch_number

  # Swap the batch
  set in_batch [dict create]
  foreach entry $batch {
    lassign $entry name slack flavor
    swap $name $flavor
    dict set in_batch $name $slack
  }

  # Step back where setup, hold or a limit broke
  for {set round 1} {1} {incr round} {
    set broken [concat [broken_endpoints max SS $routed_setup_margin $setup_before] \
                  [broken_endpoints min FF $hold_before $hold_baseline] [later_lane_inputs $lane_inputs]]
    set limits [limit_violations]
    if {![llength $broken] && $limits eq ""} break
    # Take back a batch that does not settle, and end there, since later batches have less slack to give
    if {$round > $vt_recovery_rounds + 2} {
      puts "vt: batch $batch_number still breaks [llength $broken] endpoints after [expr {$round - 1}] rounds, the batch steps back and the stage ends"
      dict for {name slack} $in_batch {
        if {[dict get $current $name] ne "SL"} { swap $name SL }
      }
      set untried {}
      break
    }
    set last [expr {$round >= $vt_recovery_rounds}]
    set back [dict create]
    foreach path_end $broken {
      set on_path {}
      foreach names [list [path_instances $path_end] [path_neighbours $path_end]] {
        set on_path [lmap name [lsort -unique $names] {
          if {![dict exists $in_batch $name] || [dict get $current $name] eq "SL"} continue
          list $name [dict get $in_batch $name]
        }]
        if {[llength $on_path]} break
      }
      # A path that no swapped cell touches takes the whole batch back
      if {![llength $on_path]} {
        puts "vt: batch $batch_number: [get_full_name [get_property $path_end endpoint]] broke with no swapped cell on or beside its path, the batch steps back"
        dict for {name slack} $in_batch {
          if {[dict get $current $name] ne "SL"} { lappend on_path [list $name $slack] }
        }
        foreach entry $on_path { dict set back [lindex $entry 0] 1 }
        continue
      }
      set on_path [lsort -real -increasing -index 1 $on_path]
      set half [expr {$last ? [llength $on_path] : ([llength $on_path] + 1) / 2}]
      foreach entry [lrange $on_path 0 $half-1] { dict set back [lindex $entry 0] 1 }
    }
    # Limits name their pins, whose cells and drivers step back
    foreach word [regexp -all -inline {\S+/\S+} $limits] {
      set pin [get_pins -quiet $word]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      set pins [concat $pin [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]]
      foreach other $pins {
        set name [get_full_name [get_property $other instance]]
        if {[dict exists $in_batch $name] && [dict get $current $name] ne "SL"} { dict set back $name 1 }
      }
    }
    if {![dict size $back]} { stop "batch $batch_number broke limits that name no swapped cell:\n$limits" }
    foreach name [dict keys $back] {
      set flavor [dict get $current $name]
      swap $name [expr {!$last && $flavor eq "R" && "L" in $vt_recovery_flavors ? "L" : "SL"}]
    }
    puts "vt: batch $batch_number round $round: [llength $broken] endpoints broken, [dict size $back] cells step back"
  }

  set batch_flavors [dict create SL 0 L 0 R 0]
  foreach entry $batch { dict incr batch_flavors [dict get $current [lindex $entry 0]] }
  set highest [expr {[lindex $batch 0 1] >= 1e20 ? "unconstrained" : [format "%.1f ps" [lindex $batch 0 1]]}]
  puts [format "vt: batch %d: %d cells with setup slack from %s to %.1f ps, now R %d L %d SLVT %d" $batch_number \
    [llength $batch] $highest [lindex $batch end 1] [dict get $batch_flavors R] [dict get $batch_flavors L] \
    [dict get $batch_flavors SL]]
}

# Check the result
set counts_after [flavor_counts]
lassign [worst_path max SS] setup_after setup_endpoint
lassign [worst_path min FF] hold_after hold_endpoint
set broken [concat [broken_endpoints max SS $routed_setup_margin $setup_before] [broken_endpoints min FF $hold_before $hold_baseline] \
              [later_lane_inputs $lane_inputs]]
if {[llength $broken]} { stop "[llength $broken] endpoints worse than before the stage" }
if {[limit_violations] ne ""} { stop "slew, load or fanout limits fail after the stage" }
set swapped [dict create L 0 R 0]
dict for {name flavor} $current {
  if {$flavor ne "SL"} { dict incr swapped $flavor }
}

# Name a path's end by its unit
proc path_unit {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\d*_.*|\[.*} [get_full_name $pin] {}]"
  }
  set name [get_full_name [get_property $pin instance]]
  if {[regexp {^u_lane\d} $name]} { return "lane" }
  if {[string match lockup_* $name]} { return "lockup latch" }
  if {[regexp {^([^.]+)\.} $name -> unit]} { return [regsub -all {\[\d+\]} $unit {}] }
  return $name
}

# List the cells that keep SLVT by the units of their worst paths
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/vt_setup.rpt
set units [dict create]
set channel [open $out/vt_kept.rpt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  set name [$inst getName]
  if {![dict exists $current $name]} {
    set class "clock network"
    set slack ""
  } else {
    set path_end [lindex [find_timing_paths -path_delay max -scenes SS -through [get_pins -of_objects [get_cells $name]] \
                            -unconstrained -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} { stop "no setup path through $name, which kept SLVT" }
    set slack [get_property $path_end slack]
    set slack [expr {abs($slack) >= 1e20 ? "untimed" : [format "%.1f ps" $slack]}]
    set class "[path_unit [get_property $path_end startpoint]] to [path_unit [get_property $path_end endpoint]]"
  }
  dict incr units $class
  puts $channel "$name $master $slack $class"
}
close $channel
dict for {class count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts "vt: kept SLVT: $count cells in $class"
}

# Save the swapped layout
write_db $out/vt.odb
write_def $out/vt.def
puts [format "vt: swapped %d cells to RVT and %d to LVT, SLVT share %.2f%% before, %.2f%% after (%d of %d cells)" \
  [dict get $swapped R] [dict get $swapped L] [slvt_share $counts_before] [slvt_share $counts_after] \
  [dict get $counts_after SL] [dict get $counts_after cells]]
puts [format "vt: worst setup at SS %.1f ps (%s), worst hold at FF %.1f ps (%s), before %.1f and %.1f ps" \
  $setup_after $setup_endpoint $hold_after $hold_endpoint $setup_worst_before $hold_before]
puts "vt: written $out/vt.odb"
