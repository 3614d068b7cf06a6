#!/usr/bin/env bash
# Netlist equivalence check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top=cooma_eepp
file_list=rtl/files.f
stages=build/synth/stages
work=build/checks/eqcheck
wall=1200
threads=4
netlist=

usage() {
  cat <<USAGE
usage: tools/eqcheck.sh [options] NETLIST

Proves NETLIST equal to the RTL with eqcheck, in functional mode (scan_en and
scan_mode held at 0). NETLIST is a Verilog netlist, a laypnr .odb or a DEF, or
a flow results folder, whose newest .odb is taken.
  -f FILE          RTL file list (default rtl/files.f)
  --stages DIR     gatesyn --stages folder for hints (default build/synth/stages, if present)
  --no-stages      run without hints
  --work DIR       scratch folder (default build/checks/eqcheck)
  --wall S         eqcheck's budget_wall_s (default 1200)
  --threads N      eqcheck threads (default 4)

A bad input that must fail: tests/cases/checks/netlist_outputs_swapped.py
writes a copy of a netlist with two output bits exchanged.
USAGE
}

while [ $# -gt 0 ]; do
  case "$1" in
    -f) file_list=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --no-stages) stages=; shift ;;
    --work) work=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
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
lib_dir=$platform/lib/NLDM
macros="fakeram_256x64 fakeram_256x128 fakeram7_128x64"
start=$(date +%s)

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

# Work in a folder whose path holds no link, with the inputs one level down,
# because eqcheck refuses both a linked path and inputs beside the job
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "working in $work"

# Write the layout's netlist as Verilog
case "$netlist" in
  *.odb|*.def)
    lefs="$platform/lef/asap7_tech_1x_201209.lef"
    for flavour in R L SL; do
      lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
    done
    for macro in $macros; do
      lefs="$lefs $platform/lef/$macro.lef"
    done
    echo "writing the netlist of $(basename "$netlist")"
    if ! LAYOUT=$netlist LEF_FILES=$lefs NETLIST_OUT=$work/in/layout.v \
        laypnr -exit "$root/tools/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      tail -n 20 "$work/write_netlist.log"
      echo "FAIL: laypnr could not write the netlist of $netlist"
      exit 1
    fi
    source_netlist=$work/in/layout.v
    ;;
  *)
    source_netlist=$netlist
    ;;
esac

# Copy the netlist without its scan outputs, which the RTL ties off
echo "removing scan_out from a copy of the netlist"
python3 - "$source_netlist" "$work/in/netlist.v" "$top" <<'PYTHON' || exit 1
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"FAIL: no module {top} in {source}")
ports, count = re.subn(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", header.group(1), count=1)
declaration = re.compile(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;")
body = text[header.end():]
if count != 1 or not declaration.search(body):
    sys.exit(f"FAIL: no scan_out port in {source}")
body = declaration.sub(lambda match: f"wire {match.group(1) or ''} scan_out;", body, count=1)
open(target, "w").write(text[:header.start(1)] + ports + text[header.end(1):header.end()] + body)
PYTHON
rm -f "$work/in/layout.v"
cells=$(grep -c -E '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' "$work/in/netlist.v")
echo "netlist: $cells standard cells"

# Pick the slow libraries of every threshold voltage in use, and LVT for the RTL's clock gates
flavours=$(grep -o -E '_ASAP7_75t_(R|L|SL)\b' "$work/in/netlist.v" | sort -u | sed 's/_ASAP7_75t_//')
flavours=$(printf '%s\nL\n' $flavours | sort -u)
libs=()
for flavour in $flavours; do
  case $flavour in
    R) vt=RVT ;;
    L) vt=LVT ;;
    SL) vt=SLVT ;;
  esac
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done
for lib in "${libs[@]}"; do
  if [ ! -f "$lib" ]; then
    echo "FAIL: no library $lib"
    exit 1
  fi
done
echo "libraries: $(echo $flavours | tr ' ' ',') cells and $(echo $macros | wc -w) macros"

# Write the RTL as the reference, without scan_out
if [ ! -f "$file_list" ]; then
  echo "FAIL: no file list $file_list"
  exit 1
fi
sources=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -z "$line" ] && continue
  if [ ! -f "$line" ]; then
    echo "FAIL: $line in $file_list not found"
    exit 1
  fi
  sources+=("$line")
done < "$file_list"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
echo "writing the reference from ${#sources[@]} files of $file_list"
if ! gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1; then
  grep -E 'ERROR|Error' "$work/reference.log" | head -n 20
  echo "FAIL: gatesyn could not write the reference"
  exit 1
fi

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "the reference holds x, so x in the RTL may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -n 10 | sed 's/^/    /'
fi

# Link the synthesis stages in as hints
hints=
if [ -n "$stages" ] && [ -f "$stages/hints.lec" ]; then
  cp -r -l "$stages" "$work/in/stages" 2>/dev/null || cp -r "$stages" "$work/in/stages" || exit 1
  hints="hints: ['in/stages']"
  echo "hints: stages of $stages"
elif [ -n "$stages" ]; then
  echo "no stages in $stages, running without hints (slower)"
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files:"
  for lib in "${libs[@]}"; do
    echo "  - '$lib'"
  done
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  [ -n "$hints" ] && echo "$hints"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove, with a hard stop a little past the budget
echo "proving $(basename "$netlist") against the RTL (budget $wall s)"
(cd "$work" && timeout $((wall + 300)) eqcheck --config job.yaml) > "$work/run.log" 2>&1 &
runner=$!
ticks=0
while kill -0 $runner 2>/dev/null; do
  sleep 2
  ticks=$((ticks + 1))
  if [ $((ticks % 30)) -eq 0 ] && kill -0 $runner 2>/dev/null; then
    echo "    still proving, $(( $(date +%s) - start )) s"
  fi
done
wait $runner
status=$?
seconds=$(( $(date +%s) - start ))

# Judge by the exit code alone
verdict=$(grep -m 1 'Verdict:' "$work/run.log" | sed 's/.*Verdict: //')
if [ $status -eq 0 ]; then
  echo "proved: every output but scan_out of $(basename "$netlist") equals the RTL's on clk and ring_clk,"
  echo "    with scan_en and scan_mode at 0, macros compared at their pins"
  echo "    $verdict"
  echo "PASS eqcheck $(basename "$netlist") ($cells cells, $seconds s)"
  exit 0
fi
grep -E 'diagnosis|difference|Error|error' "$work/run.log" | head -n 20 | sed 's/^/    /'
case $status in
  1) reason="not equivalent" ;;
  2) reason="no answer" ;;
  3) reason="candidate refused" ;;
  4) reason="job, library or reference refused" ;;
  124) reason="stopped after $((wall + 300)) s" ;;
  *) reason="could not run" ;;
esac
[ -n "$verdict" ] && echo "    $verdict"
echo "FAIL eqcheck $(basename "$netlist"): $reason (exit $status, $seconds s, log $work/run.log)"
exit 1
