# Hand-off netlists

source flow/platform.tcl
set level $::env(LEVEL)

# Stop on any error, so that a netlist that can't be made never passes
proc fail {text} {
  puts "netlists: FAIL: $text"
  exit 1
}

# Read the routed database
foreach name {DB_FILE TIMING_NETLIST LVS_NETLIST} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file isfile $::env(DB_FILE)]} { fail "no database $::env(DB_FILE)" }
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
  if {![file isfile $lef]} { fail "no abstract $lef" }
  read_lef $lef
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$::env(DB_FILE) holds [$block getName], not $level" }

# Find the physical-only masters
# Fill, decap, tap and end-cap cells carry no logic, so the timing netlist leaves them out by their LEF class.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} { lappend physical [$master getName] }
  }
}
set placed 0
set cells 0
foreach inst [$block getInsts] {
  incr cells
  if {[[$inst getMaster] getName] in $physical} { incr placed }
}
if {$placed == 0} { fail "no fill or tap cell in $::env(DB_FILE), which a routed layout always has" }
puts "netlists: $level has $cells cells, $placed of them fill, decap or taps ([llength $physical] masters)"

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
if {![llength $supplies]} { fail "no supply net in $::env(DB_FILE)" }

# Write both netlists
write_verilog -remove_cells $physical $::env(TIMING_NETLIST)
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)

# Count the physical-only instances and supply ports in a written netlist
proc survey {file physical} {
  set channel [open $file r]
  set count 0
  set ports {}
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^module (\S+)} $line -> name] && $module eq ""} { set module $name }
    if {[regexp {^\s*inout (\S+);} $line -> port]} { lappend ports $port }
    if {[regexp {^ (\S+) \S} $line -> master] && $master in $physical} { incr count }
  }
  close $channel
  return [list $module $count $ports]
}

# Check the timing netlist
lassign [survey $::env(TIMING_NETLIST) $physical] module count ports
if {$module ne $level} { fail "$::env(TIMING_NETLIST) starts with module '$module', not $level" }
if {$count != 0} { fail "$::env(TIMING_NETLIST) still holds $count fill, decap or tap cells" }
foreach supply $supplies {
  if {$supply in $ports} { fail "$::env(TIMING_NETLIST) has the supply port $supply" }
}
puts "netlists: written $::env(TIMING_NETLIST) without physical-only cells or supplies"

# Check the LVS netlist
lassign [survey $::env(LVS_NETLIST) $physical] module count ports
if {$module ne $level} { fail "$::env(LVS_NETLIST) starts with module '$module', not $level" }
if {$count != $placed} { fail "$::env(LVS_NETLIST) holds $count fill, decap or tap cells, the layout $placed" }
foreach supply $supplies {
  if {$supply ni $ports} { fail "$::env(LVS_NETLIST) has no supply port $supply" }
}
puts "netlists: written $::env(LVS_NETLIST) with $count physical-only cells and supplies [join $supplies {, }]"
