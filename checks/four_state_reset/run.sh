#!/usr/bin/env bash
# run.sh DESIGN_ROOT OUT_DIR, with FOUR_STATE_SIM naming the command of the four-state simulator
set -uo pipefail

root=$(cd "$1" && pwd)
out=$2
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
mkdir -p "$out"

{
  echo "$project/tb/pfp_fault_pkg.sv"
  echo "$root/rtl/common/pfp_pkg.sv"
  ls "$root"/rtl/common/*.sv | grep -v '/pfp_pkg.sv$'
  ls "$root"/rtl/slice/*.sv "$root"/rtl/top/*.sv "$root"/rtl/models/*.v
  echo "$project/sim/kit_cells.sv"
  echo "$here/pfp_reset_check_tb.sv"
} > "$out/files.f"

$FOUR_STATE_SIM -f "$out/files.f" --top pfp_reset_check_tb > "$out/check.log" 2>&1

if grep -q '^four-state reset check: PASS' "$out/check.log"; then
  grep '^four-state reset check' "$out/check.log"
  exit 0
fi
grep '^four-state reset check' "$out/check.log" || echo "four-state reset check: FAIL, no verdict in $out/check.log"
exit 1
