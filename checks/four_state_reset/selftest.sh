#!/usr/bin/env bash
# selftest.sh SCRATCH_DIR, where the check must fail on a copy of the design whose ingress loses its resets
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
scratch=$1

rm -rf "$scratch"
mkdir -p "$scratch"
cp -r "$project/rtl" "$scratch/"

broken="$scratch/rtl/top/pfp_ingress.sv"
count=$(grep -c 'if (!rst_n)' "$broken")
if [ "$count" -eq 0 ]; then
  echo "four-state reset self-test: FAIL, no reset branch found in the ingress copy"
  exit 1
fi
sed -i "s/if (!rst_n)/if (1'b0)/" "$broken"
echo "four-state reset self-test: $count reset branches removed from the copy of rtl/top/pfp_ingress.sv"

if "$here/run.sh" "$scratch" "$scratch/out"; then
  echo "four-state reset self-test: FAIL, the check passed on the broken copy"
  exit 1
fi
echo "four-state reset self-test: PASS, the check failed on the broken copy"
