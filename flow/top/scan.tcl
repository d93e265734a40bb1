# Top scan insertion

source flow/lane/scan.tcl

# Put a lockup latch where each lane chain leaves its lane
# The latch is open while the chain's clock is low, so a lane's last flop and the tester can never race. It
# carries no dont_touch, so that repair can buffer the long wire behind it. Latches are on the dont-use list,
# so repair cannot swap it for another cell.
proc lane_lockups {block chain_clocks master} {
  set db [$block getDataBase]
  set latch_master [$db findMaster $master]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gdma_lane"} continue
    set lane [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
    foreach clock $chain_clocks chain {0 1 2 3} {
      set output [$inst findITerm "scan_out\[$chain\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        error "scan: [$inst getName]/scan_out\[$chain\] drives nothing"
      }
      set latch [odb::dbInst_create $block $latch_master "lockup_lane${lane}_chain$chain"]
      set inner [odb::dbNet_create $block "scan_lane${lane}_chain$chain"]
      $output disconnect
      $output connect $inner
      [$latch findITerm D] connect $inner
      [$latch findITerm Q] connect $net
      [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
      incr added
    }
  }
  puts "scan: $added lockup latches at the lane chain outputs"
}

# Name the clock of the divider's output
# The lane's trace stops at multi-input cells, so hclk, which the divider's AO22 drives, is named here and
# every other net is left to that trace.
rename clock_source port_clock_source
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match *u_hclk_gate [$driver getName]]} { return hclk }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  port_clock_source $net
}
