# Lane with illegal macros

read_db $::env(DB_FILE)
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster fakeram7_128x64]
set core [$block getCoreArea]

# Coarsen the grid
# The kit's grid is one database unit, which every location meets, so the case needs a coarser one.
$tech setManufacturingGrid 4

# Add one legal macro and one of each fault
proc add_macro {name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] $::master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "case: $name at ($x $y) $orient"
}
set x0 [$core xMin]
set y0 [$core yMin]
set step [expr {24 * $dbu}]
add_macro legal $x0 $y0 R0
add_macro rotated $x0 [expr {$y0 + $step}] R90
add_macro off_grid $x0 [expr {$y0 + 2 * $step + 2}] R0
add_macro overlapping [expr {$x0 + 8 * $dbu}] $y0 MY
add_macro outside [expr {[$core xMax] - 8 * $dbu}] [expr {$y0 + 4 * $step}] R0
global_connect

write_db $::env(CASE_DB)
