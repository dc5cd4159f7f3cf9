#!/usr/bin/env bash
# stage_time.sh start|end LABEL: appends the wall-clock time of a stage's start or end to STAGE_TIMES
# (build/stage_times.txt by default), one line each: seconds since the epoch, UTC time, start or end, label.
# A stage whose recipe fails has a start and no end. 'make stage-times' pairs them (stage_times.py).
set -euo pipefail
[[ $# -eq 2 && ( $1 == start || $1 == end ) ]] || { echo "usage: stage_time.sh start|end LABEL" >&2; exit 2; }
file=${STAGE_TIMES:-build/stage_times.txt}
mkdir -p "$(dirname "$file")"
now=$(date +%s)
printf '%s %s %s %s\n' "$now" "$(date -u -d "@$now" +%Y-%m-%dT%H:%M:%SZ)" "$1" "$2" >> "$file"
