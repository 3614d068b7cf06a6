#!/usr/bin/env bash
# Testbench runner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

all_tests=(workload zero_stop best_effort back_to_back expired malformed backpressure reset_clk reset_ring ring_config triples
  header_flags)
# Runs of the build at eight lanes, whose cases are generated for that lane count
lane_8_tests=(long_jobs_8 back_to_back_8)
file_list=tb/bench.f
cases=tests/cases
period=0.709
jobs=4
limit=300
four_state=0
top=cooma_eepp_tb
lanes=4
work=
tests=()

usage() {
  cat <<USAGE
usage: scripts/run_bench.sh [options] [test ...]

Builds the testbench with Verilator and runs the named tests, or all of them.
  -f FILE        file list (default tb/bench.f)
  --top NAME     testbench top (default cooma_eepp_tb)
  --cases DIR    folder of case folders (default tests/cases)
  --period NS    clk period given as +period_ns (default 0.709)
  --lanes N      build the design with LANES = N (default 4); at 8 the default runs are those
                 generated for eight lanes
  --work DIR     build and log folder (default build/bench/LIST, with -lanesN or -four-state added)
  -j N           runs side by side (default 4)
  --timeout S    seconds before a run is stopped and failed (default 300)
  --four-state   run in the four-state simulator through tools/four_state_sim.sh
                 (or the command in FOUR_STATE_SIM) instead of Verilator
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    -f) file_list=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --lanes) lanes=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --four-state) four_state=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $1" >&2; usage >&2; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  case $lanes in
    4) tests=("${all_tests[@]}") ;;
    8) tests=("${lane_8_tests[@]}") ;;
    *) echo "FAIL: no runs are generated for LANES = $lanes, name them"; exit 1 ;;
  esac
fi

# The four-state simulator builds the default lane count only
if [ $four_state -eq 1 ] && [ "$lanes" != 4 ]; then
  echo "FAIL: --four-state runs LANES = 4 only"
  exit 1
fi

# Keep each file list's build apart
list_name=$(basename "$file_list" .f)
if [ -z "$work" ]; then
  if [ $four_state -eq 1 ]; then
    work=build/bench/$list_name-four-state
  elif [ "$lanes" != 4 ]; then
    work=build/bench/$list_name-lanes$lanes
  else
    work=build/bench/$list_name
  fi
fi
mkdir -p "$work/logs"

# Print the seconds since a start time in nanoseconds
elapsed() {
  local tenths=$(( ($(date +%s%N) - $1) / 100000000 ))
  echo "$((tenths / 10)).$((tenths % 10))"
}

# Build once for every run
if [ $four_state -eq 1 ]; then
  simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
  if [ ! -x "$simulator" ]; then
    echo "FAIL: four-state simulator command $simulator not found"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
  fi
  echo "four-state simulator: $simulator"
else
  # Override the lane count only where it differs, so that the default build is the sign-off one
  lane_define=()
  [ "$lanes" != 4 ] && lane_define=(+define+BENCH_LANES="$lanes")
  echo "building $file_list at LANES = $lanes with Verilator into $work"
  start=$(date +%s%N)
  if ! verilator --binary --timing -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" "${lane_define[@]}" -f "$file_list" -Mdir "$work/obj" -o "$top" \
      --build-jobs "$jobs" > "$work/build.log" 2>&1; then
    grep -m 20 '%Error' "$work/build.log"
    echo "FAIL: build, see $work/build.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
  fi
  echo "built in $(elapsed "$start") s"
fi

# Run one test and judge its log
run_one() {
  local test=$1
  local log=$work/logs/$test.log
  local start status verdict last seconds
  start=$(date +%s%N)
  if [ $four_state -eq 1 ]; then
    timeout "$limit" "$simulator" -f "$file_list" --top "$top" \
      "+test=$test" "+cases=$cases" "+period_ns=$period" > "$log" 2> "$log.stderr"
  else
    timeout "$limit" "$work/obj/$top" \
      "+test=$test" "+cases=$cases" "+period_ns=$period" > "$log" 2> "$log.stderr"
  fi
  status=$?
  [ $status -eq 124 ] && echo "stopped after $limit s" >> "$log.stderr"
  seconds=$(elapsed "$start")

  # Judge the last line of the bench, skipping Verilator's closing lines
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" "$log.stderr"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "$verdict $test (${seconds} s) $log" > "$work/logs/$test.result"

  # Print the verdict and its first errors in one piece
  {
    echo "$verdict $test (${seconds} s)"
    if [ $verdict = FAIL ]; then
      grep -h -m 5 -e 'ERROR' -e '%Error' -e 'BENCH FAIL' -e 'stopped after' "$log" "$log.stderr" | sed 's/^/    /'
      [ -n "$last" ] && echo "    last line: $last"
    fi
  } | cat
}

echo "running ${#tests[@]} tests, $jobs at a time"
for test in "${tests[@]}"; do
  rm -f "$work/logs/$test.result"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$test" &
done
wait

# Count the verdicts
passed=0
failed=0
for test in "${tests[@]}"; do
  if grep -q '^PASS' "$work/logs/$test.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
