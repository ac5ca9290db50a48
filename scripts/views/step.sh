#!/usr/bin/env bash
# usage: scripts/views/step.sh VIEWS NAME COMMAND...
# One step of make views, with its log in VIEWS/logs/NAME.log and its time in VIEWS/logs/NAME.time
set -u
views=$1
name=$2
shift 2
mkdir -p "$views/logs"
log=$views/logs/$name.log
rm -f "$views/logs/$name.time"
echo "views: $name"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    tail -n 30 "$log"
    echo "views: $name failed (exit $status), log in $log"
    exit 1
fi
echo "$name $(( $(date +%s) - start )) s" > "$views/logs/$name.time"
