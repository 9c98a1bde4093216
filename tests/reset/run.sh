#!/bin/sh
# Four-state reset simulation of the top-level RTL: tests/reset/run.sh FOLDER
# With CASE set, the script it names breaks a copy of the RTL first, and the
# run passes only if the simulation then finds an unknown output.
set -u

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
mkdir -p "$out"
cd "$root"

sources=$(grep -v '^\s*$' rtl/files.f) || fail "cannot read rtl/files.f"
if [ -n "${CASE:-}" ]; then
  python3 "$CASE" rtl "$out/rtl" || fail "the case $CASE did not run"
  sources=$(for file in $sources; do
    if [ -f "$out/rtl/$(basename "$file")" ]; then echo "$out/rtl/$(basename "$file")"; else echo "$file"; fi
  done)
fi

{
  ls sim/cells/*.sv sim/macros/*.sv
  echo "$sources"
  echo tb/tb_pkg.sv
  echo tb/tb_axil.sv
  echo tests/reset/reset_tb.sv
} > "$out/files.f"

start=$(date +%s)
$SIMULATOR -f "$out/files.f" --top reset_tb > "$out/sim.log" 2>&1
status=$?
echo "reset simulation of the top-level RTL: $(( $(date +%s) - start )) s, log $out/sim.log"
grep '^FAIL' "$out/sim.log"

if [ -n "${CASE:-}" ]; then
  grep -q '^FAIL reset: .* unknown after reset' "$out/sim.log" || fail "the broken RTL was not caught (status $status)"
  echo "PASS: the simulation fails on the RTL of $(basename "$CASE")"
  exit 0
fi
[ "$status" -eq 0 ] && grep -q '^PASS reset' "$out/sim.log" || {
  tail -n 20 "$out/sim.log"
  fail "reset simulation (status $status)"
}
grep '^PASS' "$out/sim.log"
