#!/bin/bash
# Flat timing check cases
set -u
: "${LAYOUT:?LAYOUT must hold the layout command}"
out=build/flat/cases
mkdir -p "$out"
as_expected=0
unexpected=0

for name in TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_DEF; do
  if [ ! -f "${!name}" ]; then
    echo "cases: $name (${!name}) is missing"
    exit 1
  fi
done

# Record a verdict against the expected failure
judge() {
  local name="$1" status="$2" line="$3" log="$4"
  if [ "$status" -ne 0 ] && grep -qE "$line" "$log"; then
    as_expected=$((as_expected + 1))
    echo "cases: $name failed as expected"
  else
    unexpected=$((unexpected + 1))
    echo "cases: $name UNEXPECTED (exit $status, expected to fail with /$line/)"
  fi
}

# Run one flat session on changed inputs and expect a failure
expect_flat() {
  local name="$1" line="$2"
  shift 2
  local log="$out/$name.log"
  echo "cases: $name"
  env MODE=func CORNER=SS SDC_FILE=constraints/gdma.func.sdc FLAT_DIR="$out/$name" "$@" \
    $LAYOUT scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  grep -E "$line" "$log" | head -3 | sed 's/^/    /'
  judge "$name" $status "$line" "$log"
}

# Write a copy of the functional constraints through a sed script
sdc_copy() {
  local name="$1"
  shift
  sed "$@" constraints/gdma.func.sdc > "$out/$name.sdc"
  if cmp -s constraints/gdma.func.sdc "$out/$name.sdc"; then
    echo "cases: $name left the constraints unchanged"
    unexpected=$((unexpected + 1))
    return 1
  fi
}

# Missing parasitics file
expect_flat missing_spef "^flat: FAIL: no file in TOP_SPEF" TOP_SPEF="$out/none.spef"

# Lane parasitics without their first net
awk '/^\*D_NET \*1 /{skip=1} !skip{print} skip && /^\*END/{skip=0}' "$LANE_SPEF" > "$out/short_lane.spef"
expect_flat short_lane_spef "^flat: FAIL: [1-9][0-9]* driven nets without parasitics" LANE_SPEF="$out/short_lane.spef"

# Top parasitics read for the wrong design
expect_flat wrong_spef "^flat: FAIL: [1-9][0-9]* driven nets without parasitics" TOP_SPEF="$LANE_SPEF"

# A lane copy of a module that no netlist defines
sed 's/^ *gdma_lane u_lane3 / gdma_lane_unknown u_lane3 /' "$TOP_NETLIST" > "$out/unknown_lane.v"
expect_flat unknown_lane "^flat: FAIL: link of gdma" TOP_NETLIST="$out/unknown_lane.v"

# No timing view of the TLB's SRAM
expect_flat no_sram_view "^flat: FAIL: [0-9]+ masters, 1 without a timing view" \
  SRAM_LIBS="$(echo "$SRAM_LIBS" | tr ' ' '\n' | grep -v fakeram7_128x64)"

# A constraint that matches nothing
if sdc_copy stray_pattern '$a set_false_path -from [get_ports no_such_port]'; then
  expect_flat stray_pattern "^flat: FAIL: .*stray_pattern.sdc read with [1-9][0-9]* warnings" SDC_FILE="$out/stray_pattern.sdc"
fi

# Lane views whose mclk insertion is 20 ps too long
mkdir -p "$out/late_views"
for table in "${LANE_VIEW_DIR:?}"/gdma_lane_*.clock; do
  awk '$1 == "mclk" { $3 = sprintf("%.2f", $3 + 20) } { print }' "$table" > "$out/late_views/$(basename "$table")"
done
expect_flat late_lane_insertion "^flat: FAIL: [0-9]+ mclk port budgets counted from the lanes' registers, [1-9][0-9]* off" \
  LANE_VIEW_DIR="$out/late_views"

# Tile outputs without an output delay
if sdc_copy tile_untimed '/^set_output_delay .*\$tile_outputs$/d'; then
  expect_flat tile_untimed "^flat: FAIL: [1-9][0-9]* unconstrained endpoints" SDC_FILE="$out/tile_untimed.sdc"
fi

# eclk at 2 GHz
if sdc_copy setup_tight 's/^create_clock -name eclk -period 1000 /create_clock -name eclk -period 500 /'; then
  expect_flat setup_tight "^flat: FAIL: worst setup slack -" SDC_FILE="$out/setup_tight.sdc"
fi

# eclk hold uncertainty of 200 ps
if sdc_copy hold_tight 's/^set_clock_uncertainty -hold 10 \[get_clocks eclk\]/set_clock_uncertainty -hold 200 [get_clocks eclk]/'; then
  expect_flat hold_tight "^flat: FAIL: worst hold slack -" SDC_FILE="$out/hold_tight.sdc"
fi

# eclk arriving 600 ps late at the block pin
if sdc_copy late_eclk '$a set_clock_latency -source 600 [get_clocks eclk]'; then
  expect_flat late_eclk "^flat: clock func +SS +eclk +all .*FAIL$" SDC_FILE="$out/late_eclk.sdc"
fi

# One leaf buffer of lane 3 slowed by 150 ps
leaf=$(grep -oE -m1 "clkbuf_leaf_[0-9]+_eclk" "$LANE_NETLIST")
if [ -n "$leaf" ] && sdc_copy slow_leaf "\$a set_assigned_delay -cell -from [get_pins u_lane3/$leaf/A] -to [get_pins u_lane3/$leaf/Y] 150"; then
  expect_flat slow_leaf "^flat: clock func +SS +eclk +u_lane3 .*FAIL$" SDC_FILE="$out/slow_leaf.sdc"
else
  echo "cases: slow_leaf found no leaf buffer in $LANE_NETLIST"
  unexpected=$((unexpected + 1))
fi

# Top hold cells without the macros' abstracts
echo "cases: hold_area_no_macros"
python3 scripts/hold_area.py --def "$TOP_DEF" --platform "$PLATFORM_DIR" --hold-limit "$TOP_HOLD_AREA_LIMIT_PCT" \
  --slvt-limit "$SLVT_LIMIT_PCT" > "$out/hold_area_no_macros.log" 2>&1
status=$?
grep "^hold_area: FAIL" "$out/hold_area_no_macros.log" | sed 's/^/    /'
judge hold_area_no_macros $status "^hold_area: FAIL: no abstract for fakeram" "$out/hold_area_no_macros.log"

# Top hold cells against a limit of 0.01%
echo "cases: hold_area_tight"
python3 scripts/hold_area.py --def "$TOP_DEF" --platform "$PLATFORM_DIR" --macro-lef $MACRO_LEFS --hold-limit 0.01 \
  --slvt-limit "$SLVT_LIMIT_PCT" > "$out/hold_area_tight.log" 2>&1
status=$?
grep "^hold_area: FAIL" "$out/hold_area_tight.log" | sed 's/^/    /'
judge hold_area_tight $status "^hold_area: FAIL: hold cells" "$out/hold_area_tight.log"

echo "cases: $as_expected as expected, $unexpected not"
[ "$unexpected" -eq 0 ]
