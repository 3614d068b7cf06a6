#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

file_list=rtl/files.f
seed=1
time_limit=600
work=build/checks/xcheck
run_rtl=1
netlists=()
swaps=()

usage() {
  cat <<USAGE
usage: tools/xcheck.sh [options]

Runs tb/reset_x_tb.sv in poppy on the RTL, then on each netlist given.
  -f FILE             RTL file list (default rtl/files.f)
  --netlist FILE      also run a synthesized or routed netlist with the kit's cell models
  --swap OLD=NEW      use NEW in place of the RTL file OLD of the list
  --no-rtl            run the netlists alone
  --seed N            simulator seed (default 1)
  --timeout S         seconds allowed for each run (default 600)
  --work DIR          scratch folder (default build/checks/xcheck)
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    -f) file_list=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    --no-rtl) run_rtl=0; shift ;;
    --seed) seed=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "unknown argument $1" >&2; usage >&2; exit 2 ;;
  esac
done

if [ $run_rtl -eq 0 ] && [ ${#netlists[@]} -eq 0 ]; then
  echo "FAIL: nothing to run"
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
failed=0

# Print the seconds since a start time in nanoseconds
elapsed() {
  local tenths=$(( ($(date +%s%N) - $1) / 100000000 ))
  echo "$((tenths / 10)).$((tenths % 10))"
}

# Run one list in the simulator and judge its log
run_case() {
  local name=$1
  local list=$2
  shift 2
  local log=$work/$name.log
  local start status seconds
  echo "running $name (seed $seed, log $log)"
  start=$(date +%s%N)
  timeout "$time_limit" poppy sim -f "$list" --top reset_x_tb --seed "$seed" --timescale 1ns/1ps "$@" \
    > "$log" 2>&1
  status=$?
  seconds=$(elapsed "$start")
  grep -e '^reset_x: checked' "$log" | sed 's/^/    /'
  if [ $status -eq 0 ] && grep -q '^RESET_X PASS$' "$log" && ! grep -q -e '^RESET_X FAIL' -e '^ERROR' -e 'error:' "$log"; then
    echo "PASS $name (${seconds} s)"
  else
    failed=1
    grep -m 5 '^ERROR .* at ' "$log" | sed 's/^/    /'
    grep -e '^ERROR .* checked cycles$' -e 'error' "$log" | head -n 20 | sed 's/^/    /'
    [ $status -eq 124 ] && echo "    timed out after $time_limit s"
    echo "FAIL $name (${seconds} s, exit $status)"
  fi
}

# Write the RTL list with absolute paths and any swapped files
write_rtl_list() {
  local list=$1
  local line swap
  local -A used=()
  if [ ! -f "$file_list" ]; then
    echo "no file list $file_list"
    return 1
  fi
  : > "$list"
  while read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [ -z "$line" ] && continue
    case "$line" in
      -*|+*) echo "$line" >> "$list"; continue ;;
    esac
    for swap in "${swaps[@]}"; do
      if [ "${swap%%=*}" = "$line" ]; then
        used[$swap]=1
        line=${swap#*=}
        echo "using $line in place of ${swap%%=*}"
      fi
    done
    if [ ! -f "$line" ]; then
      echo "$line in $file_list not found"
      return 1
    fi
    case "$line" in
      /*) echo "$line" >> "$list" ;;
      *) echo "$root/$line" >> "$list" ;;
    esac
  done < "$file_list"
  for swap in "${swaps[@]}"; do
    if [ -z "${used[$swap]:-}" ]; then
      echo "--swap $swap names no file of $file_list"
      return 1
    fi
  done
  {
    echo "-y $root/models"
    echo "+libext+.v"
    echo "$root/tb/reset_x_tb.sv"
  } >> "$list"
}

# Run the RTL
if [ $run_rtl -eq 1 ]; then
  if write_rtl_list "$work/rtl.f"; then
    run_case rtl "$work/rtl.f"
  else
    echo "FAIL rtl: file list"
    failed=1
  fi
else
  echo "RTL not run"
fi

# Rename the kit's cell models for each threshold voltage in the netlists
models=()
if [ ${#netlists[@]} -gt 0 ]; then
  kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
  mkdir -p "$work/cells"
  for source in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    if [ ! -f "$source" ]; then
      echo "FAIL: no cell models in $kit"
      exit 1
    fi
    for flavour in R L SL; do
      target=$work/cells/$(basename "$source" .v)_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target"
      models+=("$target")
    done
  done
  echo "cell models: ${#models[@]} files from $kit"
fi

# Run each netlist from X, without timing, with the project's macro models
index=0
for netlist in "${netlists[@]}"; do
  index=$((index + 1))
  echo "netlist $index: $netlist"
  if [ ! -f "$netlist" ]; then
    echo "FAIL netlist_$index: file not found"
    failed=1
    continue
  fi
  {
    for model in "${models[@]}"; do
      echo "-v $model"
    done
    for model in "$root"/models/fakeram*.v; do
      echo "-v $model"
    done
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    echo "$root/tb/reset_x_tb.sv"
  } > "$work/netlist_$index.f"
  run_case "netlist_$index" "$work/netlist_$index.f" -nospecify
done

if [ $failed -eq 0 ]; then
  echo "PASS: no control output unknown after reset"
else
  echo "FAIL: four-state reset check"
fi
exit $failed
