# Functional ECO edits

# Apply the commands of a patch written by scripts/eco_patch.py. Database names keep the
# backslash before a bracket, as the netlist reader stored them.
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [eco_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_new_nets $net
  }
  return $net
}

proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_cell {name master x y pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell [eco_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  set dbu [$block getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
}

proc eco_rewire {name pin net} {
  set term [[eco_inst $name] findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets $old
    lappend ::eco_touched_names [$old getName]
  }
  $term disconnect
  $term connect [eco_net $net]
}

# Recreate the noted fillers where the new cells left their sites free, and list the others
proc eco_restore_fillers {fillers new_cells removed_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  set removed {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  set channel [open $removed_file w]
  puts $channel [join [lsort $removed] \n]
  close $channel
  puts "eco: $kept fillers put back, [llength $removed] removed for the new cells"
}

# Hold every start cell in place, and note the fillers to put back
# Fillers stay movable, so that the new cells can take their sites.
proc eco_hold_start {} {
  set ::eco_start_cells {}
  set ::eco_start_fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      lappend ::eco_start_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
      continue
    }
    lappend ::eco_start_cells $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
  set ::eco_new_cells {}
  set ::eco_new_nets {}
  set ::eco_touched_nets {}
  set ::eco_touched_names {}
  puts "eco: [expr {[llength $::eco_start_cells] / 2}] start cells held, [llength $::eco_start_fillers] fillers noted"
}

# Hold every start cell and every net that the patch neither created nor gave a pin, so a repair sizes
# new cells and buffers only the nets that the patch changed. With nets free, the repair may also buffer
# the frozen nets, which adds cells and moves none.
proc eco_hold_others {{nets_held 1}} {
  set block [ord::get_db_block]
  # The new cells are all but the start cells, since a repair may have taken some of the patch's away
  set start_set [dict create]
  foreach {inst status} $::eco_start_cells {
    dict set start_set $inst 1
  }
  set new_cells [dict create]
  set new_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_set $inst] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    dict set new_cells $inst 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set new_nets $net 1
      }
    }
  }
  foreach name $::eco_touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set new_nets $net 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells $inst] && ![string match FILLER* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {$nets_held} {
    foreach net [$block getNets] {
      if {![dict exists $new_nets $net]} {
        $net setDoNotTouch 1
      }
    }
  }
}

proc eco_release_others {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Repair setup, hold, slew and load on the new and touched nets of the routed layout only
# The caller sets the margins that tools/routed_repair.tcl reads.
proc eco_repair_new {} {
  eco_hold_others
  uplevel #0 source tools/routed_repair.tcl
  eco_release_others
}

# Take every signal and clock wire off, for a whole new route on the held placement
proc eco_unroute {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count nets taken off"
}

# Release the start cells, put back the fillers and fill the gaps around the new cells
proc eco_finish {filler_cells removed_file} {
  set block [ord::get_db_block]
  set start_set [dict create]
  foreach {inst status} $::eco_start_cells {
    $inst setPlacementStatus $status
    dict set start_set $inst 1
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_set $inst] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  puts "eco: [llength $added] cells added in all, [expr {[llength $added] - [llength $::eco_new_cells]}] of them by the repair"
  eco_restore_fillers $::eco_start_fillers $added $removed_file
  filler_placement -prefix ECOFILL_ $filler_cells
  global_connect
}
