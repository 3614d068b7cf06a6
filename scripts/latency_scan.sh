#!/usr/bin/env bash
# Worst-case latency scan
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=$(realpath -m "${LATENCY_WORK:-build/latency}")
limit=${LATENCY_LIMIT:-11000}
seed=${LATENCY_SEED:-81}
jobs=4
status=0
rm -rf "$work"
mkdir -p "$work"

for lanes in 4 8; do
  cases=$work/cases$lanes

  # Write runs for the longest searches at this lane count
  if ! (cd model && python3 latency_scan.py --lanes $lanes --seed $seed --jobs $jobs --out "$cases") ||
      ! mapfile -t runs < "$cases/runs.txt"; then
    echo "FAIL: runs for LANES = $lanes not written"
    exit 1
  fi

  # Run them on the bench built at this lane count
  bash scripts/run_bench.sh --lanes $lanes --cases "$cases" --work "$work/bench$lanes" -j $jobs "${runs[@]}" \
    > "$work/bench$lanes.log" 2>&1
  grep -E '^(built|[0-9]+ passed)' "$work/bench$lanes.log"
  grep -q '^FAIL' "$work/bench$lanes.log" && { grep -A3 '^FAIL' "$work/bench$lanes.log" | head -20; status=1; }

  # Collect the longest latency of every run, and count the searches that waited for the one
  # before and ran to the time limit. Such a search starts two cycles after the one before ends
  # and takes 5,453 cycles, so its list comes 5,455 cycles after the list before, both lists
  # being a header and one data beat.
  : > "$work/latency$lanes.txt"
  limited=0
  for run in "${runs[@]}"; do
    log=$work/bench$lanes/logs/$run.log
    figure=$(grep -h '^FIGURE flip_latency_cycles' "$log" 2> /dev/null | awk '{print $3}')
    if [ -z "$figure" ]; then
      echo "FAIL: no latency figure from run $run at LANES = $lanes"
      status=1
      continue
    fi
    echo "$lanes $run $figure" >> "$work/latency$lanes.txt"
    count=$(grep -o '[0-9]* cycles after the list before' "$log" | awk '$1 >= 5455' | wc -l)
    limited=$((limited + count))
  done
  sort -k3 -n -o "$work/latency$lanes.txt" "$work/latency$lanes.txt"
  echo "LANES = $lanes: ${#runs[@]} runs, longest latencies:"
  tail -n 3 "$work/latency$lanes.txt" | sed 's/^/    /'
  echo "LANES = $lanes: longest latency $(tail -n 1 "$work/latency$lanes.txt" | awk '{print $3 " cycles, run " $2}')"
  echo "LANES = $lanes: $limited searches that waited for the one before ran to the time limit"
done

worst=$(cat "$work"/latency4.txt "$work"/latency8.txt | sort -k3 -n | tail -n 1)
echo "worst: $worst"
if [ $status -ne 0 ] || [ -z "$worst" ] || [ "${worst##* }" -gt $limit ]; then
  echo "LATENCY SCAN FAIL"
  exit 1
fi
echo "LATENCY SCAN PASS"
