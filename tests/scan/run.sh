#!/bin/sh
# Scan shift simulation of one level's netlist: tests/scan/run.sh LEVEL FOLDER
set -u

level=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_ROOT:-$root/build}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${MODELS:-}" ] && [ -f "$MODELS" ] || fail "no cell models at '${MODELS:-}'"
mkdir -p "$out"

case $level in
  qos_channel) parts="qos_channel" ;;
  trencin_qos) parts="trencin_qos qos_channel" ;;
  *) fail "unknown level $level" ;;
esac
for part in $parts; do
  for file in "$build/$part/scan/netlist.v" "$build/$part/scan_chains.txt"; do
    [ -f "$file" ] || fail "$file is missing"
  done
done

# Chain lengths
# The top's own chains come first, then those of u_chan0 to u_chan3 in
# turn. Only scan flops invert, and only they take a shift.
lengths() {
  awk '!/^#/ && NF == 8 { if ($5 ~ /^SDF/) count[$1]++; if ($1 + 1 > chains) chains = $1 + 1 }
       !/^#/ && NF != 8 { print "bad line " NR > "/dev/stderr"; exit 1 }
       END { for (chain = 0; chain < chains; chain++) print count[chain] + 0 }' "$1"
}
own=$(lengths "$build/$level/scan_chains.txt") || fail "cannot read $build/$level/scan_chains.txt"
all=$own
if [ "$level" = trencin_qos ]; then
  partition=$(lengths "$build/qos_channel/scan_chains.txt") || fail "cannot read the partition's chains"
  all="$own $partition $partition $partition $partition"
fi
chains=$(echo $all | wc -w)
longest=$(echo $all | tr ' ' '\n' | sort -n | tail -n 1)
listed=$(echo $all | tr ' ' '\n' | awk '{ sum += $1 } END { print sum }')

# Every scan flop of the netlists must be on a chain.
flops() {
  grep -c '^ *SDF[HL]x[0-9]_' "$1"
}
present=$(flops "$build/$level/scan/netlist.v")
if [ "$level" = trencin_qos ]; then
  present=$((present + 4 * $(flops "$build/qos_channel/scan/netlist.v")))
fi
[ "$present" -eq "$listed" ] || fail "the netlists hold $present scan flops, the chains $listed"
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$build/$level/scan/netlist.v")
[ "$width" = "$((chains - 1))" ] || fail "scan_in is [$width:0] wide for $chains chains"

{
  [ "$level" = trencin_qos ] && echo '`define SCAN_TOP'
  echo "localparam int CHAINS = $chains;"
  echo "localparam int LONGEST = $longest;"
  echo "localparam int LENGTH[CHAINS] = '{$(echo $all | tr ' ' ',')};"
  echo "localparam bit INVERTING[CHAINS] = '{$(echo $all | tr ' ' '\n' | awk '{ printf "%s%d", (NR > 1 ? "," : ""), $1 % 2 }')};"
} > "$out/chains.svh"

# A case breaks a copy of the level's netlist, and the run must then fail.
netlist=$build/$level/scan/netlist.v
if [ -n "${CASE:-}" ]; then
  python3 "$CASE" "$netlist" "$out/broken.v" || fail "the case $CASE did not run"
  netlist=$out/broken.v
fi

{
  echo "$MODELS"
  echo "$platform/verilog/stdcell/empty.v"
  echo "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  ls "$root"/sim/macros/*.sv
  echo "$netlist"
  [ "$level" = trencin_qos ] && echo "$build/qos_channel/scan/netlist.v"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

start=$(date +%s)
$SIMULATOR -f "$out/files.f" +incdir+"$out" --top scan_shift_tb > "$out/sim.log" 2>&1
status=$?
echo "simulated $chains chains of up to $longest flops in $(( $(date +%s) - start )) s, log $out/sim.log"
grep '^FAIL chain' "$out/sim.log" | head -n 8

if [ -n "${CASE:-}" ]; then
  grep -q '^FAIL scan shift' "$out/sim.log" || fail "the broken netlist was not caught (status $status)"
  echo "PASS: the simulation fails on the broken netlist of $(basename "$CASE")"
  exit 0
fi
[ "$status" -eq 0 ] && grep -q '^PASS scan shift' "$out/sim.log" || {
  tail -n 20 "$out/sim.log"
  fail "scan shift of $level (status $status)"
}
grep '^PASS scan shift' "$out/sim.log"
