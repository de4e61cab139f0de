#!/usr/bin/env bash
# usage: run_list.sh pass|fail BINARY LOGS JOBS < runs
# Runs every line of plusargs (without their plus signs) as one simulation, JOBS at a time,
# from a random start seeded by the run's name.
# With pass, a run must end on its BENCH PASS line with no error; with fail, it must not.
# A log that must hold a given line (fail runs of the SRAM bench) names it after a bar:
# "test=access_at | efov_sram_512x64.sv".
set -u
expect=$1
binary=$2
logs=$3
jobs=$4

test -x "$binary" || { echo "FAIL no simulation binary $binary"; exit 1; }
mkdir -p "$logs"

one_run() {
  line=$1
  arguments=${line%%|*}
  wanted=$(echo "${line#"$arguments"}" | sed 's/^| *//; s/ *$//')
  name=$(echo $arguments | tr ' =' '_-')
  log=$logs/$name.log
  start=$(date +%s%N)
  seed=$(( $(echo "$name" | cksum | cut -d ' ' -f 1) % 1000 + 1 ))
  "$binary" $(echo $arguments | sed 's/[^ ]*/+&/g') +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
  if [ $status -eq 0 ] && ! grep -qE '^BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" && grep -qx "BENCH PASS" "$log"; then
    result=pass
  else
    result=fail
  fi
  summary=$(grep -m 1 '%Error' "$log" || grep -m 1 -E '^(fault [^:]|inject)' "$log")
  summary=$(echo "$summary" | cut -c 1-200)
  if [ "$result" = "$expect" ] && { [ -z "$wanted" ] || grep -q -- "$wanted" "$log"; }; then
    printf 'PASS %-48s %s %5s s  %s\n' "$name" "$result" "$seconds" "$summary"
  else
    printf 'FAIL %-48s %s %5s s  %s (log %s)\n' "$name" "$result" "$seconds" "$summary" "$log"
  fi
}

export expect binary logs
export -f one_run

grep -v '^ *$' | tr '\n' '\0' | xargs -0 -P "$jobs" -I{} bash -c 'one_run "$1"' _ {} > "$logs/summary.txt"

sort -k 2 "$logs/summary.txt"
total=$(wc -l < "$logs/summary.txt")
failures=$(grep -c '^FAIL' "$logs/summary.txt")
echo "$total runs, $failures not as expected"
test "$total" -gt 0 && test "$failures" -eq 0
