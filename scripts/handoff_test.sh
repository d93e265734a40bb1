#!/bin/bash
# Hand-off check cases
set -u
: "${LAYOUT:?LAYOUT must hold the layout command}"
out=build/handoff-test
rm -rf $out
mkdir -p $out/work/steps $out/flat $out/build
failed=0

# Run one case and expect it to fail with the given words
expect_failure() {
  local name=$1 words=$2
  shift 2
  echo "handoff-test: $name"
  if "$@" > $out/$name.log 2>&1; then
    echo "handoff-test: FAIL, the $name case passed, see $out/$name.log"
    failed=1
  elif ! grep -qE "$words" $out/$name.log; then
    echo "handoff-test: FAIL, the $name case failed for another reason, see $out/$name.log"
    failed=1
  else
    grep -E "$words" $out/$name.log | head -1 | sed 's/^/  /'
  fi
}

# Make a small tree of inputs that pass
echo "module lane; endmodule" > $out/build/product.v
touch -d '-2 minutes' $out/build/product.v
{ echo 'settings'; sha256sum constraints/gdma_lane.func.sdc; } > $out/build/good.sha
touch -d '-3 minutes' $out/build/good.sha
echo "worst slack  +5.0 ps" > $out/work/report.rpt
for step in check report; do echo 0 > $out/work/steps/$step.status; done
printf 'flat: func SS setup +1.0 ps hold +2.0 ps\nflat: pass at func SS\n' > $out/flat/flat.log
echo "[ 0.000, 10.000): * (1)" > $out/flat/hold_histogram.rpt
echo "  2.0   slack (MET)" > $out/flat/hold.rpt
touch -d '-10 minutes' $out/layout.def

generate() {
  python3 scripts/handoff.py --out $out/set --work $out/work --layouts $out/layout.def \
    --step check --required report --stamp $out/build/good.sha $out/build/product.v \
    --copy final-lane $out/build/product.v netlist/lane.v --report handoff-hold $out/work/report.rpt reports/lane.rpt \
    --flat flat-timing $out/flat reports/flat.rpt --expect reports/lane.rpt '^worst\s+slack' "$@"
}

# Check that the good tree passes and that its manifest verifies
echo "handoff-test: good inputs"
if ! generate > $out/good.log 2>&1; then
  echo "handoff-test: FAIL, the good inputs failed, see $out/good.log"
  failed=1
elif ! (cd $out/set && tail -n +2 MANIFEST | cut -f1,5 | sed 's/\t/  /' | sha256sum --quiet -c); then
  echo "handoff-test: FAIL, the manifest does not verify"
  failed=1
else
  echo "  $(tail -n +2 $out/set/MANIFEST | wc -l) files listed and verified"
fi

# A stamp that lists another version of a source
sed 's/^[0-9a-f]\{8\}/00000000/' $out/build/good.sha > $out/build/stale.sha
touch -d '-3 minutes' $out/build/stale.sha
expect_failure stale_stamp "built from another version" generate --stamp $out/build/stale.sha $out/build/product.v

# A product older than its stamp
touch $out/build/late.sha && cp $out/build/good.sha $out/build/late.sha
expect_failure unfinished_stage "older than its stamp" generate --stamp $out/build/late.sha $out/build/product.v

# An empty view
: > $out/build/empty.lef
expect_failure empty_view "is empty" generate --copy final-views-lane $out/build/empty.lef lane_abstract/lane.lef

# A report older than the layouts
echo "old" > $out/work/old.rpt
touch -d '-20 minutes' $out/work/old.rpt
expect_failure old_report "older than the routed layouts" generate --report clock-tree-report $out/work/old.rpt reports/clock.rpt

# A flat session that stopped early
mkdir -p $out/flat_stopped
cp $out/flat/hold_histogram.rpt $out/flat/hold.rpt $out/flat_stopped/
echo "flat: FAIL: no file in TOP_SPEF (unset)" > $out/flat_stopped/flat.log
expect_failure flat_stopped "stopped early" generate --flat flat-timing $out/flat_stopped reports/flat_stopped.rpt

# A required step that failed, and a step that never ran
echo 2 > $out/work/steps/missing_target.status
expect_failure required_step "ended with exit code 2" generate --required missing_target
expect_failure absent_step "did not run" generate --step never_ran

# A report without its expected line
expect_failure expected_line "has no line matching" generate --expect reports/lane.rpt '^hold_area:'

# A failed case leaves no set
if [ -e $out/set ] || [ -e $out/set.partial ]; then
  echo "handoff-test: FAIL, a failed run left a set behind"
  failed=1
fi

# Netlists and hold reports of the wrong level or without parasitics
expect_failure netlist_level "holds gdma_lane, not gdma" \
  env LEVEL=gdma DB_FILE=build/lane/final.odb TIMING_NETLIST=$out/timing.v LVS_NETLIST=$out/lvs.v \
  $LAYOUT scripts/handoff_netlists.tcl
expect_failure hold_parasitics "no file .* in SPEF_FILE" \
  env LEVEL=gdma_lane MODE=func CORNER=SS DB_FILE=build/lane/final.odb SPEF_FILE=$out/none.spef \
  SDC_FILE=constraints/gdma_lane.func.sdc REPORT=$out/hold.rpt $LAYOUT scripts/handoff_hold.tcl
expect_failure hold_level "holds gdma_lane, not gdma" \
  env LEVEL=gdma MODE=func CORNER=SS DB_FILE=build/lane/final.odb SPEF_FILE=build/lane/final.spef \
  SDC_FILE=constraints/gdma_lane.func.sdc REPORT=$out/hold.rpt $LAYOUT scripts/handoff_hold.tcl

[ $failed -eq 0 ] || { echo "handoff-test: FAIL"; exit 1; }
echo "handoff-test: every bad input was caught"
