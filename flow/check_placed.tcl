# Placed design checks

source flow/platform.tcl
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0

proc verdict {ok text} {
  puts "check: [expr {$ok ? "pass" : "FAIL"}]: $text"
  if {!$ok} { incr ::failed }
}

proc show {lines} {
  foreach line [lrange $lines 0 19] { puts "  $line" }
  if {[llength $lines] > 20} { puts "  ... [expr {[llength $lines] - 20}] more" }
}

# Read the constraints and keep every message
# A pattern that matches nothing is only a warning to the timer, so any message at all fails the check.
set sdc $::env(SDC_FILE)
puts "check: reading $sdc"
if {[catch {tee -variable sdc_messages -quiet [list read_sdc $sdc]} error]} {
  puts "check: FAIL: $sdc stops with $error"
  exit 1
}
set messages [lsearch -all -inline -regexp [split $sdc_messages \n] {\S}]
show $messages
verdict [expr {[llength $messages] == 0}] "$sdc read with [llength $messages] warnings or errors"

# Find endpoints with no timing check
# The timer lists a register input whose only start is an unclocked port, even where a set_max_delay
# bounds it, so an endpoint is taken as unconstrained only if it has no setup slack either.
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints}
set listed {}
set heading 0
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set heading 1
  } elseif {$heading && [regexp {^  (\S+)$} $line -> pin]} {
    lappend listed $pin
  } elseif {[string trim $line] ne ""} {
    puts "check: FAIL: unread line from the timer: $line"
    exit 1
  }
}
if {$heading && $count != [llength $listed]} {
  puts "check: FAIL: the timer counts $count unconstrained endpoints and lists [llength $listed]"
  exit 1
}
set unconstrained {}
set bounded {}
foreach name $listed {
  set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set slack [get_property $object slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
show $unconstrained
if {[llength $bounded]} {
  puts "check: [llength $bounded] endpoints timed by set_max_delay alone: [join [lrange $bounded 0 7]]"
}
verdict [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints"

# Hold the macros to the core, the grid and their orientation
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend faults [format "%s at (%.4f %.4f) is off the %.3f um grid" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($grid) / $dbu}]]
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "$name is rotated ([$inst getOrient])"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
show $faults
verdict [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] placement faults"

# Check that every supply pin is on a supply net of its own kind
set pins 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
    }
  }
}
show $open
verdict [expr {$pins > 0 && [llength $open] == 0}] "$pins supply pins, [llength $open] not on their supply"

puts "check: $failed failed"
exit [expr {$failed ? 1 : 0}]
