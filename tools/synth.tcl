# Synthesis of one level

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
puts "synth: $top into $out_dir"

# Read the slow corner, one file a Vt
# The first library sets the time unit (ps), so macro views come last.
foreach vt $::env(SYNTH_VTS) {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef

# Bar cells that scan or the layout cannot take
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, whose twin is SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL
# Without this, registers that are constant or equal from reset on are joined or dropped,
# and the register-by-register comparison with the RTL fails.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# Read the RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
link_design

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Price leakage to hold the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v

# Check the share of SLVT cells
set total 0
set slvt 0
foreach line [split [read [set channel [open $out_dir/cells.rpt]]] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(\S+)$} $line -> count flavour]} {
    incr total $count
    if {$flavour eq "SL"} { incr slvt $count }
  }
}
close $channel
if {$total == 0} {
  puts "synth: no cells counted in $out_dir/cells.rpt"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "synth: %d cells, %d SLVT (%.1f%%, limit %s%%)" $total $slvt $share $::env(SLVT_LIMIT_PCT)]
if {$share > $::env(SLVT_LIMIT_PCT)} {
  puts "synth: SLVT share over its limit"
  exit 1
}
