#!/bin/bash
# Flow check cases
set -u
: "${LAYOUT:?LAYOUT must hold the layout command}"
database=${DB_FILE:-build/lane/gpl.odb}
out=build/ci/cases
mkdir -p "$out"
as_expected=0
unexpected=0

if [ ! -f "$database" ]; then
  echo "cases: $database is missing"
  exit 1
fi

# Run the placed design checks and expect the given verdict and line
expect() {
  local name="$1" verdict="$2" line="$3" db="$4" sdc="$5"
  local log="$out/$name.log"
  echo "cases: $name"
  DB_FILE="$db" SDC_FILE="$sdc" $LAYOUT flow/check_placed.tcl > "$log" 2>&1
  local status=$?
  grep -E "^check: (FAIL|pass)|^  " "$log" | head -12 | sed 's/^/    /'
  if [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -qE "$line" "$log"; then
    as_expected=$((as_expected + 1))
    echo "cases: $name failed as expected"
  elif [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -qE "$line" "$log"; then
    as_expected=$((as_expected + 1))
    echo "cases: $name passed as expected"
  else
    unexpected=$((unexpected + 1))
    echo "cases: $name UNEXPECTED (exit $status, expected to $verdict with /$line/)"
  fi
}

# Edit a copy of the database with a case script
edit() {
  local name="$1"
  rm -f "$out/$name.odb"
  DB_FILE="$database" CASE_DB="$out/$name.odb" $LAYOUT "tests/cases/$name.tcl" > "$out/$name.edit.log" 2>&1
  if [ ! -f "$out/$name.odb" ]; then
    echo "cases: $name could not be made"
    tail -5 "$out/$name.edit.log"
    unexpected=$((unexpected + 1))
    return 1
  fi
  grep "^case:" "$out/$name.edit.log" | sed 's/^/    /'
}

lane_sdc=constraints/gdma_lane.func.sdc
expect clean pass "^check: 0 failed" "$database" "$lane_sdc"
expect missing_port fail "^check: FAIL: tests/cases/missing_port.sdc read with 1 warnings" \
  "$database" tests/cases/missing_port.sdc
expect unconstrained_output fail "^check: FAIL: 1 unconstrained endpoints" \
  "$database" tests/cases/unconstrained_output.sdc
if edit illegal_macro; then
  expect illegal_macro fail "^check: FAIL: 5 macros, 4 placement faults" "$out/illegal_macro.odb" "$lane_sdc"
fi
if edit open_supply; then
  expect open_supply fail "^check: FAIL: [0-9]+ supply pins, 1 not on their supply" "$out/open_supply.odb" "$lane_sdc"
fi

echo "cases: $as_expected as expected, $unexpected not"
[ "$unexpected" -eq 0 ]
