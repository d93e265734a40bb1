#!/bin/bash
# Integration steps
set -u
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir/summary.txt" "$log_dir"/*.verdict "$log_dir"/*.progress
threads=${THREADS:-8}
steps=(${CI_STEPS:?CI_STEPS must list the steps})
step_count=$(echo "${steps[@]}" | sed 's/:[0-9]*//g' | tr ' +,' '\n\n\n' | grep -c .)
passed=0
failed=0
failures=""
start_all=$(date +%s)

run_step() {
  local name="$1"
  shift
  local start=$(date +%s)
  echo "ci: [$((passed + failed + 1))/$step_count] $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Run the sign-off command and accept only a partial verdict with nothing failed
# A run limited by --only or --early ends at best in SIGNOFF PARTIAL, and exit 0 also covers OPEN.
signoff_step() {
  local out="$1"
  shift
  signoff run -j "$threads" "$@" --out "$out" 2>&1 | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  local verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out.txt" | tail -1 | cut -d' ' -f2)
  if [ "$status" -ne 0 ] || [ "$verdict" != PARTIAL ]; then
    echo "ci: sign-off ended in '${verdict:-no verdict}' with exit $status"
    return 1
  fi
  python3 - "$out/report.json" <<'EOF'
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    states = {name: check["status"] for name, check in report["checks"].items()}
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"ci: sign-off report unreadable: {error!r}")
    sys.exit(1)
bad = sorted(name for name, state in states.items() if state not in ("pass", "n/a"))
if report.get("verdict") != "PARTIAL" or bad or not states:
    print(f"ci: sign-off report has verdict {report.get('verdict')}, checks not passed: {' '.join(bad) or 'none'}")
    sys.exit(1)
print(f"ci: {len(states)} sign-off checks passed or not applicable")
EOF
}

# Compare the project with its locked files
lock_step() {
  signoff lock 2>&1 | tee "$log_dir/lock.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep -qx "LOCK PASS" "$log_dir/lock.txt"
}

# Run one step by name
run_named() {
  local step="$1"
  case "$step" in
    lock)        run_step lock lock_step ;;
    design-top)  run_step design-top signoff_step "$log_dir/signoff-design-top" signoff/gdma.toml --only "${CI_TOP_CHECKS:?}" ;;
    design-lane) run_step design-lane signoff_step "$log_dir/signoff-design-lane" signoff/gdma_lane.toml --only lock,design ;;
    early-lane)  run_step early-lane signoff_step "$log_dir/signoff-early-lane" signoff/gdma_lane.toml --early "${CI_LANE_DEF:?}" ;;
    early-top)   run_step early-top signoff_step "$log_dir/signoff-early-top" signoff/gdma.toml --early "${CI_TOP_NETLIST:?}" \
                   -D lane_views="${CI_LANE_VIEWS:?}" ;;
    synth-top)   run_step synth-top make --no-print-directory synth-top TOP_LANE_VIEW_DIR="${CI_LANE_VIEWS:?}" ;;
    design-lane-eco) run_step design-lane-eco signoff_step "$log_dir/signoff-design-lane-eco" signoff/gdma_lane_eco.toml \
                       --only "${CI_ECO_CHECKS:?}" ;;
    design-top-eco)  run_step design-top-eco signoff_step "$log_dir/signoff-design-top-eco" signoff/gdma_eco.toml \
                       --only "${CI_ECO_CHECKS:?}" ;;
    *)           run_step "$step" make --no-print-directory "$step" ;;
  esac
}

# Run the members of a group side by side, sharing the machine's cores
# A member is one step or a sequence of steps joined by commas, and may end in :WEIGHT for its share of the
# cores. Each member runs in a subshell of its own and leaves its counts in a file, since a subshell cannot
# count for the parent. The members' progress lines are printed in order once all have ended.
run_group() {
  local members=(${1//+/ })
  local cores=${CI_GROUP_THREADS:-$(nproc)}
  local member weight
  local total_weight=0
  for member in "${members[@]}"; do
    weight=1
    [[ "$member" == *:* ]] && weight=${member##*:}
    total_weight=$((total_weight + weight))
  done
  local position=$((passed + failed))
  local index=0
  local weight_so_far=0
  local threads_so_far=0
  for member in "${members[@]}"; do
    weight=1
    [[ "$member" == *:* ]] && weight=${member##*:}
    local sequence=(${member%%:*})
    sequence=(${sequence[0]//,/ })

    # Round the shares so that they add up to the cores
    weight_so_far=$((weight_so_far + weight))
    local member_threads=$((cores * weight_so_far / total_weight - threads_so_far))
    threads_so_far=$((threads_so_far + member_threads))
    [ "$member_threads" -ge 2 ] || member_threads=2
    echo "ci: side by side with $member_threads threads: ${sequence[*]}"
    (
      threads=$member_threads
      export THREADS=$member_threads
      passed=$position
      failed=0
      failures=""
      for step in "${sequence[@]}"; do
        run_named "$step"
      done > "$log_dir/group.$index.progress" 2>&1
      echo "$((passed - position)) $failed$failures" > "$log_dir/group.$index.verdict"
    ) &
    position=$((position + ${#sequence[@]}))
    index=$((index + 1))
  done
  wait
  index=0
  for member in "${members[@]}"; do
    local sequence=(${member%%:*})
    sequence=(${sequence[0]//,/ })
    cat "$log_dir/group.$index.progress" 2>/dev/null
    local member_passed member_failed member_failures
    if [ -f "$log_dir/group.$index.verdict" ] && read -r member_passed member_failed member_failures < "$log_dir/group.$index.verdict"; then
      passed=$((passed + member_passed))
      failed=$((failed + member_failed))
      [ -z "$member_failures" ] || failures="$failures $member_failures"
    else
      echo "ci: no verdict from ${sequence[*]}"
      failed=$((failed + ${#sequence[@]}))
      failures="$failures ${sequence[*]}"
    fi
    index=$((index + 1))
  done
}

for step in "${steps[@]}"; do
  if [[ "$step" == *+* ]]; then
    run_group "$step"
  else
    run_named "$step"
  fi
done

echo "ci: $(( $(date +%s) - start_all )) s in all, failed steps:${failures:- none}"
echo "$passed passed, $failed failed" | tee "$log_dir/summary.txt"
[ "$failed" -eq 0 ]
