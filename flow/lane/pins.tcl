# Lane pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Sort the ports by edge
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side north
  foreach pattern $south_ports {
    if {[string match $pattern $name]} { set side south }
  }
  lappend $side $name
}
puts "pins: [llength $north] ports north, [llength $south] south"
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Fix the clock pins at the middle of their edges
# Each clock enters at the middle of the edge nearest its registers, which keeps its tree short and symmetric.
set pin_width [expr {[[[ord::get_db_tech] findLayer $pin_layer] getWidth] / double($dbu)}]
set middle [expr {$die_step_x * round($die_width / 2 / $die_step_x) + 0.012}]
foreach clock $clock_ports {
  set y [expr {$clock in $south ? 0 : $die_height}]
  place_pin -pin_name $clock -layer $pin_layer -location [list $middle $y] -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
}

# Place the other pins
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 1 -min_distance_in_tracks

