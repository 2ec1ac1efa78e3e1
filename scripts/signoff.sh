#!/bin/bash
# every level from its sources to GDS, B0 by ECO on each routed A0 layout, the sign-off command on each, then the
# project's own checks on the final layouts of both revisions; every step that can run does, and any failure fails
# the whole
set -uo pipefail
cd "$(dirname "$0")/.."

# the revisions to sign off, A0 and B0 unless named (scripts/signoff.sh a0, or b0): the four whole runs take
# about ten hours one after another, and B0 needs A0's layouts, which make finds built or rebuilds
revisions=("$@")
[ ${#revisions[@]} -gt 0 ] || revisions=(a0 b0)
for revision in "${revisions[@]}"; do
  case $revision in
    a0|b0) ;;
    *) echo "unknown revision $revision (a0 or b0)" >&2; exit 2 ;;
  esac
done
wanted() { [[ " ${revisions[*]} " == *" $1 "* ]]; }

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

# A0: the slice, then the top on the slice's routed views
built=()
for level in lofa_slice lofa_iwf; do
  if run $level.synth make synth-$level && run $level.layout make $level-gds $([ $level = lofa_slice ] && echo $level-views) NUM_CORES=8; then
    built+=($level)
  else
    failed+=($level.layout)
    break
  fi
done

# B0: the slice's ECO, then the top's on the slice's B0 views
for level in lofa_slice lofa_iwf; do
  wanted b0 || break
  [[ " ${built[*]} " == *" $level "* ]] || continue
  if run ${level}_b0.layout make $level-b0 NUM_CORES=8; then
    built+=(${level}_b0)
  else
    failed+=(${level}_b0.layout)
    break
  fi
done

# one whole sign-off at a time, as each takes most of the machine; each slice run comes before its top's
for config in lofa_slice lofa_slice_b0 lofa_iwf lofa_iwf_b0; do
  [[ " ${built[*]} " == *" $config "* ]] || continue
  revision=a0
  [[ $config == *_b0 ]] && revision=b0
  wanted $revision || continue
  run $config.signoff signoff run signoff/$config.toml --record || failed+=($config.signoff)
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)' $log/$config.signoff.log | sed 's/^/      /'
done

# own checks on the final layouts of each revision
b0_settings=(SDC_SUFFIX=_b0 TARGETS_DIR=build/targets_b0 SCAN_SIM_DIR=build/scan_sim_b0
  lofa_slice_SIGNOFF=build/signoff/lofa_slice_b0 lofa_iwf_SIGNOFF=build/signoff/lofa_iwf_b0
  lofa_slice_FINAL=build/lofa_slice_b0/final lofa_iwf_FINAL=build/lofa_iwf_b0/final
  SLICE_VIEWS_DIR=build/lofa_slice_b0/views
  lofa_slice_SIM_NETLIST=build/lofa_slice_b0/final/final.v lofa_iwf_SIM_NETLIST=build/lofa_iwf_b0/final/final.v)
for revision in "${revisions[@]}"; do
  settings=()
  suffix=
  if [ $revision = b0 ]; then
    settings=("${b0_settings[@]}")
    suffix=_b0
  fi
  for level in lofa_slice lofa_iwf; do
    [[ " ${built[*]} " == *" $level$suffix "* ]] || continue
    run $level$suffix.scan-shift make scan-shift-$level "${settings[@]}" || failed+=($level$suffix.scan-shift)
    run $level$suffix.four-state make four-state-$level "${settings[@]}" || failed+=($level$suffix.four-state)
  done
  run flat-timing$suffix make flat-timing "${settings[@]}" || failed+=(flat-timing$suffix)
  run clock-tree$suffix make clock-tree "${settings[@]}" || failed+=(clock-tree$suffix)
  run targets$suffix make targets "${settings[@]}" || failed+=(targets$suffix)
  run drc-markers$suffix make drc-markers "${settings[@]}" || failed+=(drc-markers$suffix)
done
# the ECO's counts compare both revisions, and the hand-off holds both
if wanted b0; then
  run eco-checks make eco-checks || failed+=(eco-checks)
  run handoff make handoff NUM_CORES=8 || failed+=(handoff)
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "SIGNOFF SCRIPTS FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF SCRIPTS PASS"
