#!/bin/sh
# timed.sh LOG LABEL COMMAND...: runs COMMAND and appends its wall time to LOG
log=$1
label=$2
shift 2
start=$(date +%s)
"$@"
status=$?
mkdir -p "$(dirname "$log")"
echo "$(date +%FT%T) $label $(( $(date +%s) - start )) s exit $status" >> "$log"
exit $status
