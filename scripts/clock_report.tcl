# Clock insertion and skew report

source flow/platform.tcl
set clocks {eclk mclk}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 590.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set report $::env(REPORT)
puts "clock: corner $corner, insertion limit $insertion_limit ps, skew limit $skew_limit ps"

# Stop on any error, so that a run that can't measure never passes
proc fail {text} {
  puts "clock: FAIL: $text"
  exit 1
}

# Read the layout and its parasitics
foreach name {DB_FILE SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
  if {![file exists $::env(SPEF_FILE)]} { fail "no parasitics file $::env(SPEF_FILE)" }
  read_spef $::env(SPEF_FILE)
  puts "clock: parasitics from $::env(SPEF_FILE)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "clock: parasitics estimated from the placement"
}

# Take each flop's clock arrival midway between early and late
# The derates are symmetric, so the midpoint is the delay without on-chip variation.
proc flop_arrivals {clock} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "no arrival of $clock read at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

# Measure each clock
set failed 0
set channel [open $report w]
puts $channel [format "%-6s %-6s %7s %9s %9s %9s %9s  %s" corner clock flops min_ps max_ps mean_ps skew_ps verdict]
foreach clock $clocks {
  set arrivals [flop_arrivals $clock]
  if {[llength $arrivals] == 0} { fail "no flops on $clock" }
  set times [lmap entry $arrivals { lindex $entry 0 }]
  set least [lindex $times 0]
  set most [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$most - $least}]
  set ok [expr {$most <= $insertion_limit && $skew <= $skew_limit}]
  if {!$ok} { incr failed }
  set line [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f  %s" $corner $clock [llength $times] $least $most $mean $skew \
    [expr {$ok ? "pass" : "FAIL"}]]
  puts $channel $line
  puts "clock: $line"
  puts "clock:   earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"
}
close $channel

# Judge the corner
if {$failed} { fail "$failed clocks over their limits at $corner, see $report" }
puts "clock: pass at $corner"
