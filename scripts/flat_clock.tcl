# Clock trees of the top and its lanes

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/lane/settings.tcl
set out $::env(CLOCK_DIR)
file mkdir $out
set started [clock seconds]

proc stop {text} {
  puts "flat_clock: FAIL: $text"
  exit 1
}

proc progress {text} {
  puts "flat_clock: $text ([expr {[clock seconds] - $::started}] s)"
}

# Check the inputs
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF SDC_FILE} {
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
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set sram_masters {}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
  lappend sram_masters [file rootname [file tail $lib]]
}

# Link the top over the lane netlist and read every copy's wires
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -hier $design_top} error]} { stop "link of $design_top: $error" }
set lanes [get_cells -quiet -filter "is_hierarchical == true && ref_name =~ ${lane_top}*" *]
if {[llength $lanes] != 8} { stop "[llength $lanes] copies of $lane_top linked in $design_top, not 8" }
set lane_names [lmap lane $lanes { get_full_name $lane }]
read_spef $::env(TOP_SPEF)
foreach lane $lane_names {
  read_spef -path $lane $::env(LANE_SPEF)
}
progress "linked $design_top at $corner with its lanes"

# Check that every driven net is annotated
# An output that drives no net, such as an unused carry, has nothing to annotate and is passed over.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
set partial {}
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
set driven {}
foreach name $missing {
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : {}}]
  if {!([llength $object] && (![llength $net] ||
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1))} {
    lappend driven $name
  }
}
if {[llength $driven] || [llength $partial]} {
  stop "[llength $driven] driven nets without parasitics and [llength $partial] in part, such as\
    [lindex [concat $driven $partial] 0]"
}

# Move reference pins off the lane boundary
# The flat design has no cell pin at a lane port, so a -reference_pin there is taken at the one cell input that the
# port drives inside the lane, the root buffer of its clock tree.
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
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} "flat_$command {*}\[leaf_reference \$args\]"
}

# Read the functional constraints against the built trees
# A pattern that matches nothing is only a warning to the timer, so any message fails the run.
set ::clock_tree_built 1
if {[catch {tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]} error]} {
  stop "$::env(SDC_FILE) stops with $error"
}
set messages [lsearch -all -inline -regexp [split $sdc_messages \n] {\S}]
if {[llength $messages]} { stop "$::env(SDC_FILE) read with [llength $messages] messages: [lindex $messages 0]" }
set_propagated_clock [all_clocks]
progress "constraints read"

# Collect the sinks
# Flops and SRAM clock pins are sinks. The hclk divider and any register whose output carries a clock start a tree
# of their own and are listed apart. Clock gates and the scan lockup latches are no flops.
set sinks {}
set sources {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set drives_clock [expr {[get_full_name [$pin instance]] eq $hclk_divider}]
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} { set drives_clock 1 }
  }
  if {$drives_clock} { lappend sources $pin } else { lappend sinks $pin }
}
set sram_sinks 0
foreach sram [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $sram ref_name] ni $sram_masters} continue
  set clock_pin [get_pins -quiet -of_objects $sram -filter "direction == input && is_clock == true"]
  if {[llength $clock_pin] != 1} { stop "[get_full_name $sram] has [llength $clock_pin] clock pins" }
  lappend sinks $clock_pin
  incr sram_sinks
}
if {![llength $sinks]} { stop "no clock sinks found" }
progress "[llength $sinks] sinks, $sram_sinks of them SRAMs, [llength $sources] registers that drive clocks"

# Read each sink's rising arrival and slew
# The arrival is taken midway between early and late, which is the delay without on-chip variation because the
# derates are symmetric.
proc arrivals {pin} {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    set rise [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
    lappend found $clock [expr {($early + $late) / 2.0 - $rise}]
  }
  if {![llength $found]} { stop "no clock arrival read at $name" }
  return $found
}

proc slew_of {pin} {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} { stop "no slew read at [get_full_name $pin]" }
  return $slew
}

proc region_of {name} {
  expr {[regexp {^([^/]+)/} $name -> instance] && $instance in $::lane_names ? $instance : "top"}
}

set entries {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set slew [slew_of $pin]
  foreach {clock arrival} [arrivals $pin] {
    dict lappend entries $clock [list $arrival $slew [region_of $name] $name]
  }
}
progress "arrivals read"

# Write the report
set insertion_limits {eclk 590.0 mclk 590.0 hclk 700.0}
set lane_skew_limit 80.0
set block_skew_limit 100.0
set failed {}
set channel [open $out/clock_$corner.rpt w]
puts $channel "Clock trees of $design_top and its eight lanes, functional mode, corner $corner"
puts $channel "Insertion delay from the block's clock pin to every flop and SRAM clock pin, ps, midway between early and late"
puts $channel "Limits: insertion [join $insertion_limits], skew $lane_skew_limit ps in a lane, $block_skew_limit ps across the block"
puts $channel ""
puts $channel [format "%-5s %-8s %6s %7s %7s %7s %6s %6s %6s %6s  %-5s %-s" \
  clock region sinks min mean max skew slew_lo slew_av slew_hi check "earliest sink / latest sink"]
foreach clock [lsort [dict keys $entries]] {
  set group [lsort -real -index 0 [dict get $entries $clock]]
  set regions [dict create all $group]
  foreach entry $group { dict lappend regions [lindex $entry 2] $entry }
  foreach region [concat all [lsort [dict keys [dict remove $regions all]]]] {
    set members [dict get $regions $region]
    set times [lmap entry $members { lindex $entry 0 }]
    set slews [lmap entry $members { lindex $entry 1 }]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set skew [expr {$most - $least}]
    set checks {}
    if {[dict exists $insertion_limits $clock]} {
      if {$region eq "all"} {
        lappend checks [expr {$most <= [dict get $insertion_limits $clock]}] [expr {$skew <= $block_skew_limit}]
      } elseif {$region ne "top"} {
        lappend checks [expr {$skew <= $lane_skew_limit}]
      }
    }
    set state [expr {![llength $checks] ? "-" : (0 in $checks ? "FAIL" : "pass")}]
    if {$state eq "FAIL"} { lappend failed "$clock $region" }
    set line [format "%-5s %-8s %6d %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f  %-5s %s / %s" $clock $region \
      [llength $members] $least [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most $skew \
      [tcl::mathfunc::min {*}$slews] [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] \
      [tcl::mathfunc::max {*}$slews] $state [lindex $members 0 3] [lindex $members end 3]]
    puts $channel $line
    if {$region eq "all" || $state eq "FAIL"} { puts "flat_clock: $corner $line" }
  }
}
foreach clock [dict keys $insertion_limits] {
  if {![dict exists $entries $clock]} { lappend failed "$clock without sinks" }
}

# List the registers that drive clocks
puts $channel ""
puts $channel "Registers that drive clocks, left out of the sinks above"
foreach pin $sources {
  foreach {clock arrival} [arrivals $pin] {
    puts $channel [format "%-5s %7.1f %6.1f  %s (%s)" $clock $arrival [slew_of $pin] [get_full_name $pin] \
      [get_property [$pin instance] ref_name]]
  }
}
close $channel
progress "written $out/clock_$corner.rpt"

# Judge the corner
if {[llength $failed]} { stop "over the limits at $corner: [join $failed {, }]" }
puts "flat_clock: pass at $corner"
