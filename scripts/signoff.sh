#!/bin/bash
# every level from its sources to GDS, the sign-off command on each, then the project's own checks on the
# final layouts; every step that can run does, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/signoff-logs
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

# the slice, then the top on the slice's routed views
built=()
for level in lofa_slice lofa_iwf; do
  if run $level.synth make synth-$level && run $level.layout make $level-gds $([ $level = lofa_slice ] && echo $level-views) NUM_CORES=8; then
    built+=($level)
  else
    failed+=($level.layout)
    break
  fi
done

# one whole sign-off at a time, as each takes most of the machine
for level in "${built[@]}"; do
  run $level.signoff signoff run signoff/$level.toml --record || failed+=($level.signoff)
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)' $log/$level.signoff.log | sed 's/^/      /'
done

# own checks on the final layouts
for level in "${built[@]}"; do
  run $level.scan-shift make scan-shift-$level || failed+=($level.scan-shift)
  run $level.four-state make four-state-$level || failed+=($level.four-state)
done
run flat-timing make flat-timing || failed+=(flat-timing)
run clock-tree make clock-tree || failed+=(clock-tree)
run targets make targets || failed+=(targets)

if [ ${#failed[@]} -gt 0 ]; then
  echo "SIGNOFF SCRIPTS FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF SCRIPTS PASS"
