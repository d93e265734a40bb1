# Hold report of one level

source flow/platform.tcl
set level $::env(LEVEL)
set mode $::env(MODE)

# Stop on any error, so that a report that can't be made never passes
proc fail {text} {
  puts "hold: FAIL: $text"
  exit 1
}

# Check the inputs
foreach name {DB_FILE SPEF_FILE SDC_FILE REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {DB_FILE SPEF_FILE SDC_FILE} {
  if {![file isfile $::env($name)]} { fail "no file $::env($name) in $name" }
}
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}]
foreach file [concat $macro_lefs $macro_libs] {
  if {![file isfile $file]} { fail "no file $file" }
}

# Read the routed level and the blocks' views at this corner
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(DB_FILE)
if {[[ord::get_db_block] getName] ne $level} { fail "$::env(DB_FILE) holds [[ord::get_db_block] getName], not $level" }
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" && ![llength [get_lib_cells -quiet */$master]]} {
    fail "block $master has no timing view at $corner"
  }
}

# Read the constraints against the built trees and the extracted wires
# The wires come first: the port budgets count from the clock arrival measured when the constraints are read.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} error]} { fail "$::env(SDC_FILE) stops with $error" }
set_propagated_clock [all_clocks]
puts "hold: $level $mode at $corner"

# Find the worst hold slack
set worst [worst_slack -min]
if {![string is double -strict $worst] || abs($worst) >= 1e20} { fail "no hold path timed" }
set report $::env(REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Hold of $level, $mode mode, $corner corner"
puts $channel ""
puts $channel "database     $::env(DB_FILE)"
puts $channel "parasitics   $::env(SPEF_FILE)"
puts $channel "constraints  $::env(SDC_FILE)"
foreach lib $macro_libs {
  puts $channel "block view   $lib"
}
puts $channel [format "worst slack  %+.1f ps" $worst]
puts $channel ""
puts $channel "Endpoints by hold slack (ps)"
close $channel

# Append the histogram and the worst paths
report_timing_histogram -hold -bin_size 10 >> $report
set channel [open $report a]
puts $channel ""
puts $channel "Worst paths of each group"
close $channel
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report

# Check that both sections were written
set channel [open $report r]
set text [read $channel]
close $channel
if {![regexp {\n\[ *-?[\d.]+, *-?[\d.]+[\)\]]: \**\s*\(\d+\)} $text]} { fail "no histogram in $report" }
if {![regexp {slack \((MET|VIOLATED)\)} $text]} { fail "no path in $report" }
puts [format "hold: %s %s %s worst %+.1f ps, see %s" $level $mode $corner $worst $report]
