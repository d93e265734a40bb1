#!/bin/bash
# Report check cases
set -u
: "${LAYOUT:?LAYOUT must hold the layout command}"
: "${CELL_GROWTH:?CELL_GROWTH must hold the cell growth command}"
out=build/reports/cases
mkdir -p "$out"
as_expected=0
unexpected=0

for name in TOP_DB TOP_SPEF TOP_NETLIST LANE_NETLIST LANE_SPEF; do
  if [ ! -f "${!name}" ]; then
    echo "cases: $name (${!name}) is missing"
    exit 1
  fi
done

# Record a verdict against the expected failure
judge() {
  local name="$1" status="$2" line="$3" log="$4"
  grep -E "$line" "$log" | head -2 | sed 's/^/    /'
  if [ "$status" -ne 0 ] && grep -qE "$line" "$log"; then
    as_expected=$((as_expected + 1))
    echo "cases: $name failed as expected"
  else
    unexpected=$((unexpected + 1))
    echo "cases: $name UNEXPECTED (exit $status, expected to fail with /$line/)"
  fi
}

# Run a layout tool script on changed inputs and expect a failure
expect_layout() {
  local name="$1" script="$2" line="$3"
  shift 3
  echo "cases: $name"
  env REPORT_DIR="$out/$name" CLOCK_DIR="$out/$name" "$@" $LAYOUT "$script" > "$out/$name.log" 2>&1
  judge "$name" $? "$line" "$out/$name.log"
}

# Hold classes without parasitics
expect_layout hold_missing_spef scripts/hold_classes.tcl "^hold_classes: FAIL: no file in TOP_SPEF" \
  MODE=func SDC_FILE=constraints/gdma.func.sdc TOP_SPEF="$out/none.spef"

# Hold classes with constraints that stop on an unknown command
{ cat constraints/gdma.func.sdc; echo "set_clock_uncertanity -hold 10 [get_clocks eclk]"; } > "$out/broken.sdc"
expect_layout hold_broken_sdc scripts/hold_classes.tcl "^hold_classes: FAIL: .*broken.sdc stops with" \
  MODE=func SDC_FILE="$out/broken.sdc"

# Hold classes with a constraint on a pin that does not exist
{ cat constraints/gdma.func.sdc; echo "set_false_path -hold -to [get_pins no_such_cell/D]"; } > "$out/stray.sdc"
expect_layout hold_stray_pattern scripts/hold_classes.tcl "^hold_classes: FAIL: .*stray.sdc read with [1-9][0-9]* messages: .*not found" \
  MODE=func SDC_FILE="$out/stray.sdc"

# Clock report with lane parasitics that lack their first net
awk '/^\*D_NET \*1 /{skip=1} !skip{print} skip && /^\*END/{skip=0}' "$LANE_SPEF" > "$out/short_lane.spef"
expect_layout clock_short_lane_spef scripts/flat_clock.tcl "^flat_clock: FAIL: [1-9][0-9]* driven nets without parasitics" \
  CORNER=SS SDC_FILE=constraints/gdma.func.sdc LANE_SPEF="$out/short_lane.spef"

# Clock report against an eclk insertion limit that the tree cannot meet
sed 's/^set insertion_limits {eclk 590.0 /set insertion_limits {eclk 300.0 /' scripts/flat_clock.tcl > "$out/tight_clock.tcl"
if cmp -s scripts/flat_clock.tcl "$out/tight_clock.tcl"; then
  echo "cases: tight_clock left the script unchanged"
  unexpected=$((unexpected + 1))
else
  expect_layout clock_tight_limit "$out/tight_clock.tcl" "^flat_clock: FAIL: over the limits at SS: eclk all" \
    CORNER=SS SDC_FILE=constraints/gdma.func.sdc
fi

# Cell growth with a placed layout that lost a component
echo "cases: growth_short_def"
awk '/^COMPONENTS/{inside=1} inside && /^ *- / && !done{done=1; skip=1} skip{if (/;/) skip=0; next} {print}' \
  "$TOP_BUILD/place.def" > "$out/short_place.def"
$CELL_GROWTH --synth "$TOP_SYNTH/gdma.v" --stage place="$out/short_place.def" --stage routed="$TOP_BUILD/final.def" \
  > "$out/growth_short_def.log" 2>&1
judge growth_short_def $? "^cell_growth: FAIL: .*short_place.def: [0-9]+ components read" "$out/growth_short_def.log"

# Cell growth with the lane's netlist in place of the top's
echo "cases: growth_wrong_netlist"
$CELL_GROWTH --synth "$LANE_NETLIST" --stage routed="$TOP_BUILD/final.def" > "$out/growth_wrong_netlist.log" 2>&1
judge growth_wrong_netlist $? "^cell_growth: FAIL: [0-9]+ named cells of no known unit" "$out/growth_wrong_netlist.log"

# Power groups from a table that lost a column
echo "cases: power_short_row"
{ printf "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"; printf "u_a\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t1e-9\n"; } \
  > "$out/short_row.tsv"
python3 scripts/power_groups.py "$out/short_row.tsv" > "$out/power_short_row.log" 2>&1
judge power_short_row $? "^power_groups: FAIL: .*short_row.tsv:2: 5 columns" "$out/power_short_row.log"

echo "cases: $as_expected failed as expected, $unexpected unexpected"
[ "$unexpected" -eq 0 ]
