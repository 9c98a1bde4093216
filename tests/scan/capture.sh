#!/bin/sh
# Scan capture through the macro bypass: tests/scan/capture.sh LEVEL NETLIST [PARTITION_NETLIST] FOLDER
# With CASE set, the case script breaks a copy of the level's netlist, and
# the run passes only if the bench fails with the line that CASE_EXPECT gives,
# listing no other problem of that macro. CASE_ALONE=1 also requires every
# other macro to pass.
set -u

level=$1
netlist=$2
if [ $# -eq 4 ]; then
  partition=$3
  out=$4
else
  partition=
  out=$3
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${MODELS:-}" ] && [ -f "$MODELS" ] || fail "no cell models at '${MODELS:-}'"
case $level in
  qos_channel) [ -z "$partition" ] || fail "the partition takes no second netlist" ;;
  trencin_qos) [ -n "$partition" ] || fail "the top needs the partition's netlist" ;;
  *) fail "unknown level $level" ;;
esac
for file in "$netlist" $partition; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# The table comes from the netlist as built, so that a case breaks only the
# copy that is simulated. At the top it also writes the partition's stand-in.
python3 "$root/scripts/capture_table.py" $level "$netlist" $partition "$out" > "$out/table.log" 2>&1 || {
  cat "$out/table.log"
  fail "no capture table for $level"
}
cat "$out/table.log"

if [ -n "${CASE:-}" ]; then
  [ -n "${CASE_EXPECT:-}" ] || fail "CASE_EXPECT is not set"
  python3 "$CASE" "$netlist" "$out/broken.v" ${partition:+--partition "$partition"} ${CASE_ARGS:-} ||
    fail "the case $CASE did not run"
  netlist=$out/broken.v
fi

{
  echo "$MODELS"
  echo "$platform/verilog/stdcell/empty.v"
  echo "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  ls "$root"/sim/macros/*.sv
  echo "$netlist"
  [ -n "$partition" ] && echo "$out/standin.v"
  echo "$root/tests/scan/scan_capture_tb.sv"
} > "$out/files.f"

start=$(date +%s)
$SIMULATOR -f "$out/files.f" +incdir+"$out" --top scan_capture_tb ${CAPTURE_PLUSARGS:-} > "$out/sim.log" 2>&1
status=$?
echo "simulated the capture of $level in $(( $(date +%s) - start )) s, log $out/sim.log"
grep -E '^(PASS|FAIL) macro|patterns from|read sides all' "$out/sim.log"

if [ -n "${CASE:-}" ]; then
  grep -q '^FAIL scan capture' "$out/sim.log" || fail "the broken netlist was not caught (status $status)"
  awk -v expect="$CASE_EXPECT" 'index($0, expect " ") == 1 && substr($0, length(expect) + 2) ~ /^[0-9]+ inputs toggled/ { found = 1 }
    END { exit !found }' "$out/sim.log" || fail "the broken netlist failed, but not with exactly '$CASE_EXPECT'"
  if [ "${CASE_ALONE:-0}" = 1 ]; then
    grep -q '^FAIL scan capture: 1 of' "$out/sim.log" || fail "the broken netlist failed on more than that macro"
  fi
  echo "PASS: the capture fails on the broken netlist of $(basename "$CASE")"
  exit 0
fi
[ "$status" -eq 0 ] && grep -q '^PASS scan capture' "$out/sim.log" || {
  if grep -q 'patterns from' "$out/sim.log"; then
    grep -E '^FAIL (read|scan)' "$out/sim.log"
  else
    tail -n 20 "$out/sim.log"
  fi
  fail "scan capture of $level (status $status)"
}
grep '^PASS scan capture' "$out/sim.log"
