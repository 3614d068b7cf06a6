#!/usr/bin/env bash
# Installed tool check
set -uo pipefail

# Require every tool that the flow and the checks call
missing=()
for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad klayout python3 make; do
  if command -v "$tool" > /dev/null; then
    echo "found $tool at $(command -v "$tool")"
  else
    missing+=("$tool")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "FAIL: missing tools: ${missing[*]}"
  exit 1
fi
echo "PASS: every tool is installed"
