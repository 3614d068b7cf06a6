#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/checks/scan_shift
seed=1
time_limit=1800
netlist=

usage() {
  cat <<USAGE
usage: tools/scan_shift.sh [options] NETLIST

Traces the scan chains of a stitched netlist, then shifts a pattern through
every chain in poppy (scan_mode = 1, scan_en = 1, both clocks at 100 MHz).
NETLIST is a Verilog netlist, a laypnr .odb or a DEF, or a flow results
folder, whose newest .odb is taken.
  --seed N        pattern and simulator seed (default 1)
  --timeout S     seconds allowed for the simulation (default 1800)
  --work DIR      scratch folder (default build/checks/scan_shift)
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $1" >&2; usage >&2; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done

if [ -z "$netlist" ]; then
  usage >&2
  exit 2
fi
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
start=$(date +%s)
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd -P)
rm -f "$work/chains.txt" "$work/sim.log" "$work/layout.v"
echo "working in $work"

# Take the newest database of a results folder
if [ -d "$netlist" ]; then
  last=$(ls -t "$netlist"/*.odb 2>/dev/null | head -n 1)
  if [ -z "$last" ]; then
    echo "FAIL: no .odb in $netlist"
    exit 1
  fi
  echo "newest database in $netlist: $(basename "$last")"
  netlist=$last
fi
if [ ! -f "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# Write the layout's netlist as Verilog
case "$netlist" in
  *.odb|*.def)
    lefs="$platform/lef/asap7_tech_1x_201209.lef"
    for flavour in R L SL; do
      lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
    done
    for macro in fakeram_256x64 fakeram_256x128 fakeram7_128x64; do
      lefs="$lefs $platform/lef/$macro.lef"
    done
    echo "writing the netlist of $(basename "$netlist")"
    if ! LAYOUT=$netlist LEF_FILES=$lefs NETLIST_OUT=$work/layout.v \
        laypnr -exit "$root/tools/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      tail -n 20 "$work/write_netlist.log"
      echo "FAIL: laypnr could not write the netlist of $netlist"
      exit 1
    fi
    sim_netlist=$work/layout.v
    ;;
  *)
    sim_netlist=$netlist
    ;;
esac

# Trace the chains from scan_out back to scan_in
python3 scripts/scan_chains.py "$sim_netlist" --out "$work/chains.txt"
traced=$?
if [ ! -s "$work/chains.txt" ]; then
  echo "FAIL scan shift: no chains traced"
  exit 1
fi

# Rename the kit's cell models for each threshold voltage
kit=$platform/verilog/stdcell
cells=$work/cells
mkdir -p "$cells"
models=()
for source in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
  if [ ! -f "$source" ]; then
    echo "FAIL: no cell models in $kit"
    exit 1
  fi
  for flavour in R L SL; do
    target=$cells/$(basename "$source" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target"
    models+=("$target")
  done
done

# List the models, the netlist and the testbench
sim_list=$work/sim.f
{
  for model in "${models[@]}" "$root"/models/fakeram*.v; do
    echo "-v $model"
  done
  echo "$sim_netlist"
  echo "$root/tb/scan_shift_tb.sv"
} > "$sim_list"

# Shift, without timing, from an unknown start
echo "simulating (seed $seed, log $work/sim.log)"
timeout "$time_limit" poppy sim -f "$sim_list" --top scan_shift_tb --seed "$seed" --timescale 1ns/1ps \
  -nospecify +chains="$work/chains.txt" +seed="$seed" > "$work/sim.log" 2>&1 &
runner=$!
shown=0
while kill -0 $runner 2>/dev/null; do
  sleep 2
  lines=$(grep -c '^scan_shift: [0-9]* cycles' "$work/sim.log")
  if [ "$lines" -gt "$shown" ]; then
    grep '^scan_shift: [0-9]* cycles' "$work/sim.log" | tail -n +$((shown + 1)) | sed 's/^scan_shift: /    shifted /'
    shown=$lines
  fi
done
wait $runner
status=$?
seconds=$(( $(date +%s) - start ))

# Judge the run and every chain
grep '^scan_shift: chain' "$work/sim.log" | sed 's/^scan_shift: //'
passed=$(grep -c '^scan_shift: chain .* PASS$' "$work/sim.log")
chains=$(wc -l < "$work/chains.txt")
if [ $status -eq 0 ] && [ $traced -eq 0 ] && [ "$passed" -eq "$chains" ] && grep -q '^SCAN_SHIFT PASS$' "$work/sim.log"; then
  echo "PASS scan shift: $passed of $chains chains ($seconds s)"
  exit 0
fi
grep -m 12 -i -e '^error' -e 'error:' -e 'fatal' "$work/sim.log" | sed 's/^/    /'
[ $status -eq 124 ] && echo "    timed out after $time_limit s"
[ $traced -ne 0 ] && echo "    the chain trace failed"
echo "FAIL scan shift: $passed of $chains chains pass (exit $status, $seconds s)"
exit 1
