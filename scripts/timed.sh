#!/bin/sh
# runs a command and appends the step's wall time to the log named first
log=$1
step=$2
shift 2
start=$(date +%s)
status=0
"$@" || status=$?
echo "$step $(( $(date +%s) - start )) s, exit $status" >> "$log"
exit $status
