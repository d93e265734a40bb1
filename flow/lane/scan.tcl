# Lane scan insertion

# Swap every plain flop for its scan twin
# The new instance takes the old name, so registers still pair with the RTL.
proc scan_swap {block twins enable_port} {
  set db [$block getDataBase]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $twins {
      if {![regexp "^${plain}_(ASAP7_.*)$" $master -> suffix]} continue
      set name [$inst getName]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block [$db findMaster ${scan}_$suffix] $name]
      foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
      }
      [$twin findITerm SE] connect $enable
      incr swapped
    }
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Find the port that clocks a net, through buffers, inverters and clock gates
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex $inputs 1]
    } else {
      return ""
    }
  }
}

# Find the flop that a flop drives, through buffers and inverters
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set follower ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set reader [$iterm getInst]
      if {[$reader findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { return $reader }
      set follower $reader
    }
    if {$follower eq "" || [llength [$net getITerms]] != 2} { return "" }
    set output ""
    foreach iterm [$follower getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set net $output
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the chains by location
# Each chain holds one clock, runs down one half of its strip and back up the other,
# so it starts and ends near its ports on the north edge. A synchronizer's first stage
# is always followed by its second stage, so no chain ends on it.
proc scan_stitch {block chains first_stage_pattern report} {
  set flops {}
  set stage_two {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
  }

  # Pair each synchronizer first stage with the flop that it feeds
  set follows {}
  foreach inst [concat {*}[dict values $flops]] {
    if {![string match $first_stage_pattern [$inst getName]]} continue
    set second [next_flop $inst]
    if {$second eq ""} {
      error "scan: no second stage found behind [$inst getName]"
    }
    dict set follows $inst $second
    dict set stage_two $second 1
  }
  puts "scan: [dict size $follows] synchronizer first stages kept ahead of their second stages"

  # Share each clock's flops among its chains by strips of x, counting a synchronizer pair as two
  set counts {}
  foreach {chain clock} $chains {
    dict incr counts $clock
  }
  set members {}
  dict for {clock strips} $counts {
    if {![dict exists $flops $clock]} {
      error "scan: no flops on clock $clock"
    }
    set units {}
    foreach inst [dict get $flops $clock] {
      if {[dict exists $stage_two $inst]} continue
      lappend units [list {*}[centre $inst] $inst]
    }
    set units [lsort -integer -index 0 $units]
    set total [llength [dict get $flops $clock]]
    set strip 0
    set taken 0
    set next 0
    foreach {chain chain_clock} $chains {
      if {$chain_clock ne $clock} continue
      incr strip
      set share {}
      while {$next < [llength $units] && ($taken < $total * $strip / $strips || $strip == $strips)} {
        set unit [lindex $units $next]
        incr next
        lappend share $unit
        incr taken [expr {[dict exists $follows [lindex $unit 2]] ? 2 : 1}]
      }
      dict set members $chain $share
    }
  }

  # Order each chain and connect it
  set channel [open $report w]
  foreach {chain clock} $chains {
    set units [dict get $members $chain]
    set half [expr {[llength $units] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $down $up] {
      set inst [lindex $unit 2]
      lappend order $inst
      if {[dict exists $follows $inst]} { lappend order [dict get $follows $inst] }
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      }
      set previous [$output getNet]
    }

    # Drive the scan output from the last flop
    # A port buffer is kept and fed from the chain, and a tie cell that drives the port alone is removed.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inputs {}
    if {$driver ne ""} {
      set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    }
    if {[llength $inputs] == 1} {
      set tie_net [[lindex $inputs 0] getNet]
      [lindex $inputs 0] connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      $port connect $previous
      if {$driver ne "" && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $port_net
      }
    }

    set last [lindex $order end]
    puts $channel "chain $chain clock $clock length [llength $order] first [[lindex $order 0] getName] last [$last getName]"
    foreach inst $order {
      puts $channel "  [$inst getName]"
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
  }
  close $channel
}
