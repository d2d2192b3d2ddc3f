#!/bin/bash
# One stage of the sign-off graph: the command's output goes to FOLDER/NAME.log, and a row
# of FOLDER/stages.tsv gives the stage's name, start, end, minutes and verdict.
# Usage: stage.sh FOLDER NAME COMMAND [ARGUMENT...]
set -u
if [ $# -lt 3 ]; then echo "usage: stage.sh FOLDER NAME COMMAND [ARGUMENT...]" >&2; exit 2; fi
folder=$1 name=$2
shift 2
mkdir -p "$folder"
log=$folder/$name.log
start=$(date +%s)
echo "$(date +%T) $name: started, log $log"
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
minutes=$(awk -v s="$start" -v e="$end" 'BEGIN { printf "%.1f", (e - s) / 60 }')
if [ $status -eq 0 ]; then verdict=pass; else verdict="fail (exit $status)"; fi
printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$(date -d @"$start" +%T)" "$(date -d @"$end" +%T)" "$minutes" "$verdict" \
  >> "$folder/stages.tsv"
echo "$(date +%T) $name: $verdict after $minutes min"
grep -h '^SIGNOFF ' "$log" || true
if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  exit $status
fi
