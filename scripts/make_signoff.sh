#!/usr/bin/env bash
# every level's layout, sign-off, flat timing, own checks and hand-off in one
# run; a step runs whenever the steps that make its inputs passed, so that one
# run shows every failure, and the run fails when any step fails
set -u
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
logs=build/signoff_logs
mkdir -p "$logs"
declare -A result
failed=0

# one make step: its log, its verdict line and its time
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if $MAKE --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
    result[$name]=PASS
  else
    result[$name]=FAIL
    failed=1
    tail -n 30 "$logs/$name.log"
  fi
  echo "${result[$name]} $name ($(( $(date +%s) - start )) s)"
}

# a step whose inputs were not made
skip() {
  result[$1]="NOT RUN"
  failed=1
  echo "NOT RUN $1 (no inputs: $2 failed)"
}

# the sign-off command's own verdict line, or the step's result
verdict() {
  local line
  line=$(grep -h '^SIGNOFF ' "$logs/$1.log" 2>/dev/null | tail -n 1)
  echo "${line:-${result[$1]}}"
}

step part_layout mcr_part-final mcr_part-views mcr_part-final-picture
if [ "${result[part_layout]}" = PASS ]; then
  step part_signoff mcr_part-signoff
  step part_checks checks-part CHECK_STAGE=final
  step part_drc_full check-drc-full-part CHECK_DRC_THREADS=${SIGNOFF_THREADS:-6}
  step top_layout mcr_top-final
else
  skip part_signoff part_layout
  skip part_checks part_layout
  skip part_drc_full part_layout
  skip top_layout part_layout
fi

if [ "${result[top_layout]}" = PASS ]; then
  step top_signoff mcr_top-signoff
  step top_flat mcr_top-flat-verdict
  step top_checks checks-top CHECK_STAGE=final
  step handoff handoff
  if [ "${result[handoff]}" = PASS ]; then
    step handoff_check handoff-check
  else
    skip handoff_check handoff
  fi
else
  for name in top_signoff top_flat top_checks handoff handoff_check; do
    skip $name top_layout
  done
fi

echo
echo "mcr_part: $(verdict part_signoff); flat timing: the hierarchy is timed flat at mcr_top; own checks ${result[part_checks]}; whole-die DRC ${result[part_drc_full]}"
flat=$(grep -h '^FLAT ' "$logs/top_flat.log" 2>/dev/null | tail -n 1)
echo "mcr_top: $(verdict top_signoff); flat timing ${flat:-${result[top_flat]}}; own checks ${result[top_checks]}"
echo "hand-off: views ${result[handoff]}; check ${result[handoff_check]}"
exit $failed
