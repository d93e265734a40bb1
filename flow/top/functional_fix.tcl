# Top functional ECO, last setup misses

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/eco_edit.tcl
set out $::env(BUILD_DIR)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $out/eco.odb

# Read the constraints against the built tree and the ECO lane's views, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# Hold every cell of the ECO layout and make room for buffers
eco_hold_start
remove_fillers

# Find the nets of the paths that still miss setup or the repair's margin
# Only these nets may take buffers. Every cell stays as it is, so the frozen cells keep their masters.
# The margin covers flat timing, whose input budgets count from a mean eclk arrival that takes in the
# lanes' registers and so moves with the lane's tree.
extract_parasitics
write_spef $out/fix_start.spef
read_spef $out/fix_start.spef
report_worst_slack -max -digits 1
set block [ord::get_db_block]

# Find the signal net of a pin named instance/pin, or NULL for a port, a supply or a clock
proc pin_signal_net {block name} {
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [eco_name $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$term eq "NULL"} {
    return NULL
  }
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial] || [string match clknet* [$net getName]]} {
    return NULL
  }
  return $net
}

set freed [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $routed_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set net [pin_signal_net $block [get_full_name [get_property $point pin]]]
    if {$net ne "NULL"} {
      dict set freed [$net getName] 1
    }
  }
}
set setup_nets [dict size $freed]

# Add the nets of the pins over their slew or capacitance limit
# The ECO lane's outputs drive the top's frozen staging nets with a slower edge than release 1.1's lane did.
report_check_types -max_slew -max_capacitance -violators > $out/fix_limits.rpt
set limit_nets 0
set channel [open $out/fix_limits.rpt]
foreach line [split [read $channel] \n] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set net [pin_signal_net $block [lindex $line 0]]
  if {$net ne "NULL" && ![dict exists $freed [$net getName]]} {
    dict set freed [$net getName] 1
    incr limit_nets
  }
}
close $channel

set ::eco_touched_names [dict keys $freed]
puts "eco: $setup_nets nets on paths under $routed_setup_margin ps of setup slack and $limit_nets nets over a slew or capacitance limit are free to take buffers"

# Buffer the freed nets on the extracted wires
eco_hold_others
uplevel #0 source tools/routed_repair.tcl
eco_release_others

# Swap the cells of the paths under 5 ps of setup slack at SS to SLVT
# A frozen buffer chain whose wire sets the delay gains nothing from more buffers. A swap of flavor keeps
# the footprint, the place and the pins, so the frozen placement and wires stand. The sign-off read the
# top's setup 1.5 ps worse than its final report did in run top-19, so the swaps keep 5 ps in hand.
set swap_margin 5
extract_parasitics
write_spef $out/fix_repaired.spef
read_spef $out/fix_repaired.spef
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $swap_margin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst_name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [eco_name $inst_name]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}_SL]
      if {$faster eq "NULL"} {
        continue
      }
      lappend swapped "[$inst getName] [[$inst getMaster] getName]"
      $inst swapMaster $faster
      incr count
    }
  }
  puts "eco: round $round swapped $count cells to SLVT"
  report_worst_slack -max -digits 1
  if {$count == 0} {
    break
  }
}
report_worst_slack -min -digits 1
set channel [open $out/fix_swapped.txt w]
puts $channel [join $swapped \n]
close $channel

# Release the cells and fill again
eco_finish $filler_cells $out/fix_fillers_removed.txt
check_placement -verbose
detailed_route -check_only -output_drc $out/fix_check.rpt

# Save the repaired layout
write_db $out/fix.odb
write_def $out/fix.def
puts "eco: written $out/fix.odb"
