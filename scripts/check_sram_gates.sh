#!/usr/bin/env bash
# SRAM clock gate check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

tests=(workload back_to_back reset_clk ring_config)
swap=""
work=build/checks/sram_gates
macros=38

while [ $# -gt 0 ]; do
  case "$1" in
    --swap) swap=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -h|--help)
      echo "usage: scripts/check_sram_gates.sh [--swap FILE] [--work DIR] [test ...]"
      echo "Runs the testbench with a watch on every SRAM clock gate. FILE replaces the RTL module of its name."
      exit 0 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done

# Build the file list, with the replacement ahead of the RTL library
mkdir -p "$work"
list=$work/$(basename "$work").f
cp tests/bench/sram_gate.f "$list"
[ -n "$swap" ] && echo "$swap" >> "$list"
echo "SRAM gate watch on ${tests[*]}${swap:+, with $swap}"

# Run the bench with the watches bound in, after removing the logs and verdicts of an earlier run
logs=build/bench/$(basename "$work")/logs
rm -f "$logs"/*.log "$logs"/*.log.stderr "$logs"/*.result
scripts/run_bench.sh -f "$list" --top sram_gate_tb -j 4 "${tests[@]}"
bench_status=$?

# Read each run's watch summary, and count the runs in which every watched macro was enabled
failed=0
[ $bench_status -eq 0 ] || failed=1
full_runs=0
for test in "${tests[@]}"; do
  summary=""
  gate_errors=0
  if [ -f "$logs/$test.log" ] && [ -f "$logs/$test.log.stderr" ]; then
    summary=$(grep -h '^SRAM GATES' "$logs/$test.log.stderr" "$logs/$test.log" | tail -n 1)
    gate_errors=$(cat "$logs/$test.log" "$logs/$test.log.stderr" | grep -c -e "did not rise" -e "gated clock rose")
  fi
  if ! grep -q '^PASS' "$logs/$test.result" 2> /dev/null; then
    echo "FAIL $test: bench run failed, ${summary:-no watch summary, $gate_errors gate errors}"
    failed=1
  elif [ -z "$summary" ]; then
    echo "FAIL $test: no watch summary, $gate_errors gate errors"
    failed=1
  elif ! echo "$summary" | grep -q "^SRAM GATES $macros watched, [0-9]* enabled, [1-9][0-9]* enabled edges, [1-9][0-9]* scan edges, 0 missed, 0 while disabled, 0 off the clock edge$"; then
    echo "FAIL $test: $summary"
    failed=1
  else
    echo "pass $test: $summary"
    echo "$summary" | grep -q "^SRAM GATES $macros watched, $macros enabled," && full_runs=$((full_runs + 1))
  fi
done

# Fail a run set in which some macro was never enabled, since its gate went unchecked
if [ $full_runs -eq 0 ]; then
  echo "FAIL: no run enabled all $macros macros"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "PASS: every SRAM gate clocked its macro in exactly its enabled and scan cycles"
else
  echo "FAIL: SRAM clock gate check"
fi
exit $failed
