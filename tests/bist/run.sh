#!/bin/sh
# BIST on the gate-level netlists: tests/bist/run.sh TOP_NETLIST PARTITION_NETLIST FOLDER [FAULT]
# With EXPECT=fail the run passes only if the bench finds a fault that the
# plusargs did not announce.
set -u

top=$1
partition=$2
out=$3
fault=${4:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${MODELS:-}" ] && [ -f "$MODELS" ] || fail "no cell models at '${MODELS:-}'"
for file in "$top" "$partition"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

{
  echo "$MODELS"
  echo "$platform/verilog/stdcell/empty.v"
  echo "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  ls "$root"/sim/macros/*.sv
  echo "$top"
  echo "$partition"
  echo "$root/tb/tb_pkg.sv"
  echo "$root/tb/tb_axil.sv"
  echo "$root/tests/bist/bist_gate_tb.sv"
} > "$out/files.f"

plusargs=
[ -n "$fault" ] && plusargs="+macro_fault=$fault"

start=$(date +%s)
$SIMULATOR -f "$out/files.f" --top bist_gate_tb $plusargs > "$out/sim.log" 2>&1
status=$?
echo "BIST on the gate-level netlists${fault:+ with $fault faulty}: $(( $(date +%s) - start )) s, log $out/sim.log"
grep '^BIST_STATUS\|^expecting' "$out/sim.log"

if [ "${EXPECT:-pass}" = fail ]; then
  grep -q '^FAIL bist' "$out/sim.log" || fail "the broken netlist was not caught (status $status)"
  echo "PASS: the BIST run fails on the broken netlist"
  exit 0
fi
[ "$status" -eq 0 ] && grep -q '^PASS bist' "$out/sim.log" || {
  tail -n 20 "$out/sim.log"
  fail "BIST on the gate-level netlists (status $status)"
}
grep '^PASS bist' "$out/sim.log"
