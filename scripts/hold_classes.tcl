# Hold cells of the routed top by path class

source flow/top/corners.tcl
source flow/top/settings.tcl
set mode $::env(MODE)
set out $::env(REPORT_DIR)
file mkdir $out
set started [clock seconds]

proc stop {text} {
  puts "hold_classes: FAIL: $text"
  exit 1
}

proc progress {text} {
  puts "hold_classes: $text ([expr {[clock seconds] - $::started}] s)"
}

# Check the inputs
foreach name {TOP_DB TOP_SPEF SDC_FILE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "no file in $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}
if {$mode ni {func shift}} { stop "unknown mode $mode" }

# Read the routed top with the lanes' and SRAMs' views
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
if {[catch {tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]} error]} {
  stop "$::env(SDC_FILE) stops with $error"
}

# Fail on any message from the constraints
# A pattern that matches nothing is only a warning to the timer. The timing update that the port budgets ask for
# adds three known notes (the lane views' crossing model, the fast library's missing XOR arcs and the congestion
# estimate), which are passed over.
set messages {}
foreach message [split $sdc_messages \n] {
  if {[string trim $message] eq "" || [regexp {^\[\w+ (STA-3792|STA-1122|EST-0332)\]} $message]} continue
  lappend messages $message
}
if {[llength $messages]} { stop "$::env(SDC_FILE) read with [llength $messages] messages: [lindex $messages 0]" }
set_propagated_clock [all_clocks]
progress "read $::env(TOP_DB) in $mode mode"

# Sum the standard cells and pick out the hold cells
# The names and masters follow the hold area check: buffers that hold repair named and every delay cell.
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]] || [regexp {^HB\d} [$master getName]]} {
    lappend hold_cells [list $inst $area]
  }
}
if {$cell_area == 0.0} { stop "no standard cells in $::env(TOP_DB)" }
progress "[llength $hold_cells] hold cells, standard-cell area [format %.1f $cell_area] um2"

# Classify the ends of the hold cells
proc buffer_like {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {$direction eq "output" ? [$term isOutputSignal] : [$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

proc sink_class {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match mem_* $pin]} { return memory }
    if {[string match scan_in* $pin]} { return scan }
    return functional
  }
  if {$pin eq "SI" || [string match DLL* [$master getName]]} { return scan }
  return functional
}

proc port_class {name} {
  if {[regexp {^mem\d+_} $name]} { return memory }
  if {[string match scan_* $name]} { return scan }
  return functional
}

# Follow a hold cell forward through buffers to the pins it feeds
proc sinks_of {start} {
  set found {}
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [signal_terms $inst output] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [port_class [$bterm getName]] [$bterm getName]] }
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {[dict exists $seen [$load getName]]} continue
        if {![[$load getMaster] isBlock] && [buffer_like $load]} {
          dict set seen [$load getName] 1
          lappend queue $load
        } else {
          lappend found [list [sink_class $term] [$load getName]/[[$term getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

# Follow a hold cell back through buffers to its driver
proc source_of {inst} {
  for {set step 0} {$step < 1000} {incr step} {
    set inputs [signal_terms $inst input]
    if {[llength $inputs] != 1} { return functional }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return functional }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [port_class [$bterm getName]] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return functional }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$driver getMTerm] getName]
      return [expr {[string match mem_* $pin] ? "memory" : "functional"}]
    }
    if {![buffer_like $inst]} { return functional }
  }
  stop "buffer loop behind [$inst getName]"
}

set classes {memory scan functional mixed unloaded}
set labels {memory "memory-port paths" scan "scan shift" functional "other functional paths"
            mixed "scan and functional loads" unloaded "no load found"}
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set class_ends $class {}
}
set hold_names {}
foreach entry $hold_cells {
  lassign $entry inst area
  lappend hold_names [$inst getName]
  set found [sinks_of $inst]
  set sinks [lsort -unique [lmap sink $found { lindex $sink 0 }]]
  set source [source_of $inst]
  if {$source eq "memory" || "memory" in $sinks} {
    set class memory
  } elseif {![llength $sinks]} {
    set class unloaded
  } elseif {$sinks eq "scan"} {
    set class scan
  } elseif {"scan" in $sinks} {
    set class mixed
  } else {
    set class functional
  }
  dict incr counts $class
  foreach sink $found {
    dict set class_ends $class [lindex $sink 1] 1
  }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
progress "hold cells traced"

# Write the class table
set channel [open $out/hold_classes.rpt w]
puts $channel "Hold cells of $design_top by the class of path they fix"
puts $channel "Each hold cell is followed forward through buffers, inverters and delay cells to the pins it feeds, and back"
puts $channel "to its driver. A cell with a memory port (mem*) or a lane's mem_* pin at either end fixes a memory-port path,"
puts $channel "one that feeds only scan inputs (SI, a lockup latch, a lane's scan_in, scan_out) fixes scan shift, and the"
puts $channel "rest fix other functional paths. Hold cells are buffers named by hold repair and every delay cell."
puts $channel ""
puts $channel [format "%-28s %7s %9s %10s %8s" class cells endpoints area_um2 share_pct]
set total_area 0.0
foreach class $classes {
  set area [dict get $areas $class]
  set total_area [expr {$total_area + $area}]
  set line [format "%-28s %7d %9d %10.1f %8.2f" [dict get $labels $class] [dict get $counts $class] \
    [dict size [dict get $class_ends $class]] $area \
    [expr {100.0 * $area / $cell_area}]]
  puts $channel $line
  puts "hold_classes: $line"
}
set line [format "%-28s %7d %9s %10.1f %8.2f" "all hold cells" [llength $hold_cells] "" $total_area \
  [expr {100.0 * $total_area / $cell_area}]]
puts $channel $line
puts $channel [format "standard-cell area %.1f um2, fill, decap, taps and blocks left out" $cell_area]
close $channel
puts "hold_classes: $line"

# Classify a hold path by its two ends
proc path_class {start end} {
  foreach name [list $start $end] {
    if {[regexp {^mem\d+_} $name] || [regexp {^u_lane\d+/mem_} $name]} { return memory }
  }
  if {[regexp {^scan_out} $end] || [regexp {^u_lane\d+/scan_in} $end] || [regexp {/SI$} $end]} { return scan }
  if {[regexp {^(.*)/D$} $end -> instance] && [string match DLL* [get_property [get_cells $instance] ref_name]]} {
    return scan
  }
  if {[regexp {^scan_in} $start]} { return scan }
  return functional
}

# List the hold endpoints that fail at a corner
proc failing {corner} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { stop "unread slack at $end" }
    if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
      dict set ends $end [list $slack $start [path_class $start $end]]
    }
  }
  return $ends
}

# Time hold with the hold cells in place
foreach corner $corners {
  set slack [worst_slack -min -scene $corner]
  if {![string is double -strict $slack] || abs($slack) >= 1e20} { stop "no hold path timed at $corner" }
  dict set present $corner [list $slack [dict size [failing $corner]]]
}
progress "hold timed with the hold cells"

# Take the hold cells' own delay out and time again
# A zero early derate removes each cell's delay from the hold paths and keeps its wires and load, which
# stands for the cell left out without a new route.
set_timing_derate -early -data -cell_delay 0.0 [get_cells $hold_names]
set channel [open $out/hold_without_$mode.rpt w]
puts $channel "Hold endpoints of $design_top that fail with the hold cells' own delay taken out, $mode mode"
puts $channel "A zero early derate on every hold cell keeps its wires and load, so the figures stand for the cells left"
puts $channel "out without a new route. The timer keeps the SI hold checks with scan_en low, so scan shift endpoints"
puts $channel "appear in both modes. A path is a memory-port path if it starts or ends at a memory port or a lane's mem_*"
puts $channel "pin, scan shift if it ends at a scan input, and functional otherwise. Every endpoint is listed in"
puts $channel "hold_without_${mode}_CORNER.rpt."
puts $channel ""
puts $channel [format "%-6s %-6s %-24s %9s %10s" mode corner class endpoints worst_ps]
foreach corner $corners {
  set ends [failing $corner]
  set worst {}
  set number {}
  dict for {end entry} $ends {
    lassign $entry slack start class
    dict incr number $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
  }
  lassign [dict get $present $corner] present_slack present_count
  puts "hold_classes: $mode $corner with hold cells: worst [format %+.1f $present_slack] ps,\
    $present_count endpoints below 0"
  foreach class {memory scan functional} {
    set count [expr {[dict exists $number $class] ? [dict get $number $class] : 0}]
    set least [expr {[dict exists $worst $class] ? [format %+.1f [dict get $worst $class]] : "-"}]
    set line [format "%-6s %-6s %-24s %9d %10s" $mode $corner [dict get $labels $class] $count $least]
    puts $channel $line
    puts "hold_classes: without $line"
  }
  set list [open $out/hold_without_${mode}_$corner.rpt w]
  puts $list [format "%9s  %-10s  %-60s  %s" slack_ps class endpoint startpoint]
  foreach end [lsort [dict keys $ends]] {
    lassign [dict get $ends $end] slack start class
    puts $list [format "%+9.1f  %-10s  %-60s  %s" $slack $class $end $start]
  }
  close $list
}
close $channel
progress "hold timed without the hold cells, see $out/hold_without_$mode.rpt"
