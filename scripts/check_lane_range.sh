#!/usr/bin/env bash
# Lane range check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Elaborate each top at one lane count: top, lanes, expected outcome, message expected on a stop
cases=(
  "cooma_eepp 4 pass"
  "cooma_eepp 8 pass"
  "cooma_eepp 9 stop LANES = 9 is outside the supported range of 4 to 8"
  "cooma_eepp 3 stop LANES = 3 is outside the supported range of 4 to 8"
  "candidate_crossbar 8 pass"
  "candidate_crossbar 9 stop LANES = 9 exceeds the 8 candidate banks"
)

# Fail at once without the elaborator or the sources
if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator is not installed"
  exit 1
fi
if [ ! -f rtl/files.f ]; then
  echo "FAIL: rtl/files.f is missing"
  exit 1
fi
mapfile -t sources < <(grep -v -e '^#' -e '^[[:space:]]*$' rtl/files.f)

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r top lanes expected message <<< "$entry"
  log=$work/$top-$lanes.log

  # Make a stop at elaboration an error whatever the other warnings do.
  # Verilator reports an elaboration $fatal as the warning USERFATAL, which -Wno-fatal would let through.
  timeout 300 verilator --lint-only -Wno-fatal -Werror-USERFATAL --Mdir "$work/obj" \
    --top-module "$top" -GLANES="$lanes" -y models "${sources[@]}" > "$log" 2>&1
  status=$?

  # Judge the outcome
  if [ $status -eq 124 ]; then
    verdict="FAIL (timed out)"
  elif [ "$expected" = pass ] && [ $status -eq 0 ]; then
    verdict=PASS
  elif [ "$expected" = pass ]; then
    verdict="FAIL (elaboration stopped, exit $status)"
  elif [ $status -eq 0 ]; then
    verdict="FAIL (elaboration passed)"
  elif grep -q -F "USERFATAL" "$log" && grep -q -F "$message" "$log"; then
    verdict=PASS
  else
    verdict="FAIL (stopped without the range message, exit $status)"
  fi

  echo "$top LANES=$lanes expected $expected: $verdict"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    sed 's/^/  | /' "$log" | head -20
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
