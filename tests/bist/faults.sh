#!/bin/sh
# BIST on the routed netlists with every macro faulted: tests/bist/faults.sh TOP_NETLIST PARTITION_NETLIST FOLDER
# With EXPECT=fail only the run of u_cpl_fifo2 and a run that names a macro
# the design does not have are made, and both must fail: the first as the
# bench finds u_cpl_fifo2 passing, the second as no macro takes the fault.
set -u

top=$1
partition=$2
out=$3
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
rm -f "$out"/*.log "$out/summary.txt"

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

# Runs: name, macros (comma-separated), kind, victim word, bit, aggressor word
# One run with no fault, each macro alone, then four runs of seven macros,
# where macro i (fail bit i) is faulted in the runs of the set bits of i + 1,
# so that every fail bit is seen set and clear, each in its own pattern.
plan="
sound - - - - -
chan0_a u_chan0.u_payload_a stuck0 127 63 -
chan0_b u_chan0.u_payload_b stuck1 0 0 -
chan1_a u_chan1.u_payload_a rise 64 17 -
chan1_b u_chan1.u_payload_b fall 1 62 -
chan2_a u_chan2.u_payload_a cfin_up 100 5 96
chan2_b u_chan2.u_payload_b cfin_down 3 40 126
chan3_a u_chan3.u_payload_a cfid_up0 9 3 5
chan3_b u_chan3.u_payload_b cfid_up1 9 3 13
cpl_fifo0 u_cpl_fifo0.u_ram cfid_down0 9 45 13
cpl_fifo1 u_cpl_fifo1.u_ram cfid_down1 9 3 5
cpl_fifo2 u_cpl_fifo2.u_ram stuck0 31 45 -
cpl_fifo3 u_cpl_fifo3.u_ram rise 31 0 -
stats_bytes u_stats.u_bytes_ram fall 63 63 -
stats_latency u_stats.u_latency_ram cfin_up 62 10 2
"
names="u_chan0.u_payload_a u_chan0.u_payload_b u_chan1.u_payload_a u_chan1.u_payload_b u_chan2.u_payload_a
  u_chan2.u_payload_b u_chan3.u_payload_a u_chan3.u_payload_b u_cpl_fifo0.u_ram u_cpl_fifo1.u_ram u_cpl_fifo2.u_ram
  u_cpl_fifo3.u_ram u_stats.u_bytes_ram u_stats.u_latency_ram"
group_cells="fall 17 30 - cfid_up1 20 7 24 cfin_down 0 45 31 cfid_down0 31 1 0"
for group in 0 1 2 3; do
  macros=
  code=1
  for name in $names; do
    [ $(( (code >> group) & 1 )) -eq 1 ] && macros="${macros:+$macros,}$name"
    code=$((code + 1))
  done
  set -- $group_cells
  shift $((group * 4))
  plan="$plan
group$group $macros $1 $2 $3 $4"
done

if [ "${EXPECT:-pass}" = fail ]; then
  plan="$(echo "$plan" | grep '^cpl_fifo2 ')
misnamed u_chan4.u_payload_a stuck0 0 0 -"
fi

failures=0
start=$(date +%s)
echo "$plan" | while read -r name macros kind addr bit aggressor; do
  [ -n "$name" ] || continue
  plusargs=
  if [ "$macros" != - ]; then
    plusargs="+macro_fault=$macros +macro_fault_kind=$kind +macro_fault_addr=$addr +macro_fault_bit=$bit"
    [ "$aggressor" != - ] && plusargs="$plusargs +macro_fault_aggressor=$aggressor"
  fi
  log="$out/$name.log"
  begin=$(date +%s)
  $SIMULATOR -f "$out/files.f" --top bist_gate_tb $plusargs > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))

  # every named macro must have taken its fault
  named=0
  [ "$macros" != - ] && named=$(echo "$macros" | tr ',' '\n' | grep -c .)
  armed=$(grep -c '^macro fault ' "$log")
  cycles=$(sed -n 's/^BIST_STATUS .*BIST_CYCLES \([0-9]*\), done seen \([0-9]*\) cycles.*/\1 \2/p' "$log")
  failing=$(awk '$1 == "macro" && $2 ~ /^[0-9]+$/ && $4 == "fail" { printf "%s%s", sep, $3; sep = "," }' "$log")
  if [ $status -eq 0 ] && grep -q '^PASS bist' "$log" && [ "$armed" -eq "$named" ] && [ -n "$cycles" ] \
    && [ "$(grep -Ec '^macro [0-9]+ ' "$log")" -eq 14 ]; then
    result=pass
  else
    result=FAIL
  fi
  printf '%-13s %-4s %-10s %4s.%-2s %3s  BIST_CYCLES, done seen: %-9s %3s s  failing: %s\n' \
    "$name" "$result" "$kind" "$addr" "$bit" "$aggressor" "$cycles" "$seconds" "${failing:-none}" | tee -a "$out/summary.txt"
  if [ $result = FAIL ]; then
    grep 'ERROR\|FAIL\|FATAL' "$log" | head -n 5
    [ "$armed" -eq "$named" ] || echo "$armed macros took a fault, $named named"
  fi
done
runs=$(grep -c . "$out/summary.txt")
failed=$(grep -c '^[^ ]* *FAIL' "$out/summary.txt")
echo "$runs runs in $(( $(date +%s) - start )) s, $failed failed"

if [ "${EXPECT:-pass}" = fail ]; then
  grep -q '^FAIL bist' "$out/cpl_fifo2.log" && grep -q 'ERROR bist: u_cpl_fifo2.u_ram did not fail, but its macro is faulty' "$out/cpl_fifo2.log" \
    || fail "the broken collar of u_cpl_fifo2 was not caught"
  grep -q '^misnamed *FAIL' "$out/summary.txt" || fail "a fault that no macro took was not caught"
  echo "PASS: the run fails on the netlist with the broken collar and names u_cpl_fifo2.u_ram"
  echo "PASS: the run fails when no macro takes the fault named"
  exit 0
fi
[ "$runs" -eq 19 ] || fail "$runs runs of 19"
[ "$failed" -eq 0 ] || fail "$failed runs"
echo "PASS: every macro fails exactly when it is faulty"
