# Flat timing of the top and its lanes

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/lane/settings.tcl
set mode $::env(MODE)
set out $::env(FLAT_DIR)
file mkdir $out
set failed {}
set started [clock seconds]

# Stop where nothing can be timed
proc stop {text} {
  puts "flat: FAIL: $text"
  exit 1
}

# Note a failed check and go on
proc verdict {ok text} {
  puts "flat: [expr {$ok ? "pass" : "FAIL"}]: $text"
  if {!$ok} { lappend ::failed $text }
}

proc show {lines} {
  foreach line [lrange $lines 0 19] { puts "  $line" }
  if {[llength $lines] > 20} { puts "  ... [expr {[llength $lines] - 20}] more" }
}

proc progress {text} {
  puts "flat: $text ([expr {[clock seconds] - $::started}] s)"
}

# Check the inputs
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF SDC_FILE FLAT_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "no file in $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}
foreach file [concat $::env(SRAM_LEFS) $::env(SRAM_LIBS)] {
  if {![file isfile $file]} { stop "no file $file" }
}
if {![llength $::env(SRAM_LIBS)]} { stop "no SRAM views in SRAM_LIBS" }

# Read the cells at this corner and the SRAMs' typical views
source flow/platform.tcl
puts "flat: $mode mode at $corner"
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set sram_masters {}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
  lappend sram_masters [file rootname [file tail $lib]]
}

# Link the top over the lane netlist
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -hier $design_top} error]} { stop "link of $design_top: $error" }
set lanes [get_cells -quiet -filter "is_hierarchical == true && ref_name =~ ${lane_top}*" *]
if {![llength $lanes]} { stop "no instance of $lane_top linked in $design_top" }
puts "flat: linked $design_top with [llength $lanes] copies of $lane_top"

# Find cells without a timing view
# Fill and tap cells carry no logic and have none.
set refs {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  dict incr refs [get_property $cell ref_name]
}
set unviewed {}
dict for {ref count} $refs {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $ref]} continue
  if {![llength [get_lib_cells -quiet */$ref]]} { lappend unviewed "$ref ($count cells)" }
}
show $unviewed
verdict [expr {[llength $unviewed] == 0}] "[dict size $refs] masters, [llength $unviewed] without a timing view"
progress "linked"

# Read the wires of the top and of every lane copy
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
progress "parasitics read"

# Check that every driven net is annotated
# An output that drives no net, such as an unused carry, has nothing to annotate and is only listed.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
set partial {}
set dangling {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section missing
    dict set counts missing $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend $section $name
  } elseif {[string trim $line] ne ""} {
    stop "unread line in the annotation report: $line"
  }
}
if {[dict size $counts] != 2} { stop "annotation report without both counts" }
if {[dict get $counts missing] != [llength $missing] || [dict get $counts partial] != [llength $partial]} {
  stop "annotation report counts [dict values $counts] and lists [llength $missing] [llength $partial]"
}
set driven {}
foreach name $missing {
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : {}}]
  if {[llength $object] && (![llength $net] ||
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
    lappend dangling $name
  } else {
    lappend driven $name
  }
}
set missing $driven
if {[llength $dangling]} {
  puts "flat: [llength $dangling] drivers without a load left out: [join [lrange $dangling 0 5]]"
}
show $missing
verdict [expr {[llength $missing] == 0}] "[llength $missing] driven nets without parasitics"
show $partial
verdict [expr {[llength $partial] == 0}] "[llength $partial] nets with parasitics in part"

# Move reference pins off the lane boundary
# The flat design has no cell pin at a lane port to time from, so a -reference_pin on a lane port is taken at
# the one cell input that the port drives inside the lane, the root buffer of its clock tree.
proc leaf_reference {arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} { return $arguments }
  set pin [lindex $arguments $at+1 0]
  if {![get_property $pin is_hierarchical]} { return $arguments }
  set inside [get_nets -quiet [get_full_name $pin]]
  set loads [expr {[llength $inside] ? [get_pins -quiet -of_objects $inside -filter "direction == input"] : {}}]
  if {[llength $loads] != 1} { stop "[get_full_name $pin] drives [llength $loads] cell inputs, not one" }
  lset arguments $at+1 $loads
  return $arguments
}
set referenced_delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} "
    set args \[leaf_reference \$args\]
    if {\[lsearch -exact \$args -reference_pin\] >= 0} { lappend ::referenced_delays \[list $command \$args\] }
    flat_$command {*}\$args
  "
}

# Read the constraints against the built trees, then the lanes' crossings
# A pattern that matches nothing is only a warning to the timer, so any message fails the check.
set ::clock_tree_built 1
foreach sdc [list $::env(SDC_FILE) $::env(FLAT_SDC)] {
  if {[catch {tee -variable sdc_messages -quiet [list read_sdc $sdc]} error]} { stop "$sdc stops with $error" }
  set messages [lsearch -all -inline -regexp [split $sdc_messages \n] {\S}]
  show $messages
  verdict [expr {[llength $messages] == 0}] "$sdc read with [llength $messages] warnings or errors"
}
set_propagated_clock [all_clocks]
progress "constraints read"

# Find endpoints with no timing check
# The timer lists a register input whose only start is an unclocked port, even where a set_max_delay bounds it,
# so such an endpoint counts only if it has no setup slack either. A port that carries a clock out is no endpoint.
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints}
set listed {}
set heading 0
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set heading 1
  } elseif {$heading && [regexp {^  (\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    stop "unread line from check_setup: $line"
  }
}
if {$heading && $count != [llength $listed]} { stop "check_setup counts $count unconstrained endpoints and lists [llength $listed]" }
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[lmap object [get_property $clock sources] { get_full_name $object }]
}
set unconstrained {}
set bounded {}
foreach name $listed {
  if {$name in $clock_sources} continue
  set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set slack [get_property $object slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
if {[llength $bounded]} { puts "flat: [llength $bounded] endpoints timed by set_max_delay alone" }
show $unconstrained
verdict [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints"
progress "endpoints checked"

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) >= 1e20} { stop "no $check path timed" }
  verdict [expr {$slack >= 0}] [format "worst %s slack %+.1f ps, see %s" $check $slack $out/$check.rpt]
}
progress "paths reported"

# Count the endpoints by hold slack
report_timing_histogram -hold -bin_size 10 > $out/hold_histogram.rpt
if {![file size $out/hold_histogram.rpt]} { stop "no hold histogram written" }

# Split the worst slack by lane
# Hold inside a lane is compared with the lane alone, so each copy and the top get their own line.
set lane_names [lmap lane $lanes { get_full_name $lane }]
set regions {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  set region [expr {[regexp {^([^/]+)/} $name -> instance] && $instance in $lane_names ? $instance : "top"}]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} continue
    if {![dict exists $regions $region $check] || $slack < [dict get $regions $region $check]} {
      dict set regions $region $check $slack
    }
  }
}
set channel [open $out/regions.rpt w]
puts $channel [format "%-6s %-6s %-8s %10s %10s" mode corner region setup_ps hold_ps]
foreach region [lsort [dict keys $regions]] {
  set line [format "%-6s %-6s %-8s %+10.1f %+10.1f" $mode $corner $region \
    [dict get $regions $region setup] [dict get $regions $region hold]]
  puts $channel $line
  puts "flat: register $line"
}
close $channel
progress "slack split by lane"

# Measure the trees from the block pins
# Each sink's arrival is taken midway between early and late, which is the delay without on-chip variation
# because the derates are symmetric. Clock gates and the hclk divider drive clocks and are no sinks.
set insertion_limits {eclk 590.0 mclk 590.0 hclk 700.0}
set lane_skew_limit 80.0
set block_skew_limit 100.0
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] eq $hclk_divider} continue
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} { set drives_clock 1 }
  }
  if {!$drives_clock} { lappend sinks $pin }
}
set sram_sinks 0
foreach sram [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $sram ref_name] ni $sram_masters} continue
  set clock_pin [get_pins -quiet -of_objects $sram -filter "direction == input && is_clock == true"]
  if {[llength $clock_pin] != 1} { stop "[get_full_name $sram] has [llength $clock_pin] clock pins" }
  lappend sinks $clock_pin
  incr sram_sinks
}
puts "flat: [llength $sinks] clock sinks, $sram_sinks of them SRAMs"
set arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found 0
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    set rise [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
    set region [expr {[regexp {^([^/]+)/} $name -> instance] && $instance in $lane_names ? $instance : "top"}]
    dict lappend arrivals $clock [list [expr {($early + $late) / 2.0 - $rise}] $region $name]
    incr found
  }
  if {!$found} { stop "no clock arrival read at $name" }
}
set channel [open $out/clock.rpt w]
puts $channel [format "%-6s %-6s %-8s %-8s %7s %9s %9s %9s %9s  %s" mode corner clock region sinks min_ps max_ps mean_ps skew_ps verdict]
foreach clock [lsort [dict keys $arrivals]] {
  set entries [lsort -real -index 0 [dict get $arrivals $clock]]
  set groups [dict create all $entries]
  foreach entry $entries { dict lappend groups [lindex $entry 1] $entry }
  foreach region [concat all [lsort [dict keys [dict remove $groups all]]]] {
    set group [dict get $groups $region]
    set times [lmap entry $group { lindex $entry 0 }]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$most - $least}]
    set limits {}
    if {$region eq "all" && [dict exists $insertion_limits $clock]} {
      lappend limits [expr {$most <= [dict get $insertion_limits $clock]}]
      lappend limits [expr {$skew <= $block_skew_limit}]
    } elseif {$region in $lane_names && [dict exists $insertion_limits $clock]} {
      lappend limits [expr {$skew <= $lane_skew_limit}]
    }
    set state [expr {![llength $limits] ? "-" : (0 in $limits ? "FAIL" : "pass")}]
    set line [format "%-6s %-6s %-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f  %s" $mode $corner $clock $region [llength $times] \
      $least $most $mean $skew $state]
    puts $channel $line
    if {$region eq "all" || $state eq "FAIL"} {
      puts "flat: clock $line"
      puts "flat:   earliest [lindex $group 0 2], latest [lindex $group end 2]"
    }
    if {$state eq "FAIL"} { lappend failed "$clock $region over its limits" }
  }
}
close $channel
foreach clock [dict keys $insertion_limits] {
  if {![dict exists $arrivals $clock]} { verdict 0 "no sinks of $clock" }
}
puts "flat: insertion limits [join $insertion_limits], skew $lane_skew_limit ps in a lane, $block_skew_limit ps across the block"
progress "trees measured, see $out/clock.rpt"

# Check the mclk port budgets against each lane's registers
# The top's constraints count the memory ports and the lanes' mclk scan inputs from the lane's mclk pin, by
# the later or earlier of the lane's registers and the top's lockup latches. Flat, each port's budget is
# measured from the mean mclk arrival at the registers of its own lane, and must be no easier than the
# specification's, to within 1 ps, the accuracy of the lane's insertion table.
# The flat design has no arrival at the lane's pin, so the pin is taken back from the root of the lane's tree
# by the wire delay that the lane's views give between them.
set port_budgets [dict create mem 400.0 scan [expr {$mode eq "shift" ? 4000.0 : 100.0}]]
set budget_lines {}
foreach entry $referenced_delays {
  lassign $entry command arguments
  if {[lindex $arguments [lsearch -exact $arguments -clock]+1] ne "mclk"} continue
  set ports [lindex $arguments end]
  set names [lmap port $ports { get_full_name $port }]
  if {[regexp {^mem(\d)_} [lindex $names 0] -> lane]} {
    set budget [dict get $port_budgets mem]
  } elseif {[regexp {^scan_in\[(\d+)\]$} [lindex $names 0] -> bit]} {
    set lane [expr {$bit / 4}]
    set budget [dict get $port_budgets scan]
  } else {
    continue
  }
  if {![dict exists $arrivals mclk]} { stop "no mclk sinks measured" }
  set times [lmap sink [dict get $arrivals mclk] { if {[lindex $sink 1] ne "u_lane$lane"} continue; lindex $sink 0 }]
  if {![llength $times]} { stop "no mclk registers found in u_lane$lane" }
  set lane_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set reference [lindex $arguments [lsearch -exact $arguments -reference_pin]+1]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp {\(mclk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { stop "no mclk arrival at [get_full_name $reference]" }
  set pin_arrival [expr {($early + $late) / 2.0 - [lane_insertion mclk_pin_wire $corner $reference]}]
  set offset [expr {$pin_arrival - $lane_mean}]
  set value [lindex $arguments end-1]
  set side [expr {[lsearch -exact $arguments -max] >= 0 ? "max" : "min"}]
  set effective [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
  set ok [expr {$side eq "max" ? $effective >= $budget - 1.0 : $effective <= 1.0}]
  set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set line [format "%-6s %-6s u_lane%d %-6s %-3s %4d ports %9.1f ps from the lane's registers (budget %s)  %s" $mode $corner \
    $lane $kind $side [llength $ports] $effective [expr {$side eq "max" ? $budget : 0.0}] [expr {$ok ? "pass" : "FAIL"}]]
  lappend budget_lines $line
  if {!$ok} { lappend failed "mclk $kind $side budget of u_lane$lane" }
}
if {![llength $budget_lines]} { stop "no mclk port delay counted from a pin" }

# Report the worst slack at each lane's memory ports
# Tied ports carry no path and are left out.
set slack_lines {}
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  foreach direction {input output} {
    set worst [dict create setup "" hold ""]
    foreach port [get_ports -filter "direction == $direction" mem${lane}_*] {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) >= 1e20} continue
        if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} { dict set worst $check $slack }
      }
    }
    if {[dict get $worst setup] eq "" || [dict get $worst hold] eq ""} { stop "no timed $direction at the ports of u_lane$lane" }
    set line [format "%-6s %-6s u_lane%d %-6s worst setup %+7.1f ps, worst hold %+7.1f ps" $mode $corner $lane $direction \
      [dict get $worst setup] [dict get $worst hold]]
    lappend slack_lines $line
    puts "flat: memory ports $line"
  }
}
set channel [open $out/port_budgets.rpt w]
puts $channel [join $budget_lines \n]
puts $channel [join $slack_lines \n]
close $channel
set budget_failures [llength [lsearch -all $budget_lines *FAIL]]
verdict [expr {$budget_failures == 0}] "[llength $budget_lines] mclk port budgets counted from the lanes' registers, $budget_failures off, see $out/port_budgets.rpt"

# Judge the run
puts [format "flat: %s %s setup %+.1f ps hold %+.1f ps" $mode $corner $setup $hold]
if {[llength $failed]} {
  puts "flat: FAIL: [llength $failed] checks failed at $mode $corner"
  exit 1
}
puts "flat: pass at $mode $corner"
