#!/bin/bash
# landing checks: testbench, coverage and mutants at both levels beside the full-size flow, then the placed
# levels' early sign-off and floorplan checks, the routed levels' violations and slack, and equivalence of each
# level's routed layout; every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p $log
failed=()

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $log/$name.log 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 25 $log/$name.log | sed 's/^/      /'
    return 1
  fi
}

# function checks of each level, beside the flow
function_checks=lock,design,bench,coverage,mutants
run lofa_iwf.function signoff run signoff/lofa_iwf.toml --only $function_checks -j 4 \
  --out build/signoff/lofa_iwf.function &
iwf_function=$!
run lofa_slice.function signoff run signoff/lofa_slice.toml --only $function_checks -j 2 \
  --out build/signoff/lofa_slice.function &
slice_function=$!

# the flow at full size, as far as it goes: the slice, its views, then the top
flow_ok=1
run lofa_slice.synth make synth-lofa_slice || flow_ok=0
[ $flow_ok = 1 ] && { run lofa_slice.final make lofa_slice-final NUM_CORES=8 || flow_ok=0; }
[ $flow_ok = 1 ] && { run lofa_slice.views make lofa_slice-views NUM_CORES=8 || flow_ok=0; }
[ $flow_ok = 1 ] && { run lofa_iwf.synth make synth-lofa_iwf || flow_ok=0; }
[ $flow_ok = 1 ] && { run lofa_iwf.final make lofa_iwf-final NUM_CORES=8 || flow_ok=0; }
[ $flow_ok = 1 ] || failed+=(flow)

# placed levels
if [ $flow_ok = 1 ]; then
  # the floorplan check goes first, alone, since it walks the flow's stamps; the rest read finished files
  run check-floorplan make check-floorplan || failed+=(check-floorplan)
  for level in lofa_slice lofa_iwf; do
    run $level.flow-result make $level-flow-result || failed+=($level.flow-result)
  done
  checks=(lofa_slice.early lofa_iwf.early equiv-lofa_slice equiv-lofa_iwf)
  pids=()
  for level in lofa_slice lofa_iwf; do
    run $level.early signoff run signoff/$level.toml --early build/$level/placed/placed.def \
      --out build/$level/early &
    pids+=($!)
  done
  for level in lofa_slice lofa_iwf; do
    run equiv-$level make equiv-$level &
    pids+=($!)
  done
  for index in "${!checks[@]}"; do
    wait ${pids[$index]} || failed+=(${checks[$index]})
  done
fi
run search-bench make search-bench || failed+=(search-bench)
run floorplan.bad make check-floorplan-bad || failed+=(floorplan.bad)
run flow-result.bad make flow-result-bad || failed+=(flow-result.bad)

wait $iwf_function || failed+=(lofa_iwf.function)
wait $slice_function || failed+=(lofa_slice.function)

if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
