#!/bin/sh
# BIST mode changes on the top-level RTL: tests/bist/modes.sh FOLDER
# With CASE=1 the test runs on copies of the RTL that modes_cases.py breaks one
# way each, or with wrong plusargs, and passes only if every run fails with
# the messages given there.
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

# The latency statistics macro carries a coupling fault, so every finished run
# must report fail bit 13 and nothing else. The traffic never reads the
# statistics, so the fault cannot disturb it.
fault="+macro_fault=u_stats.u_latency_ram +macro_fault_kind=cfid_down1 +macro_fault_addr=20 +macro_fault_bit=33 +macro_fault_aggressor=40"
expect="+expect_fail=2000"

# folder, RTL folder or nothing, plusargs
simulate() {
  folder=$1
  rtl=$2
  shift 2
  mkdir -p "$folder"
  {
    ls sim/cells/*.sv sim/macros/*.sv
    for file in $sources; do
      if [ -n "$rtl" ] && [ -f "$rtl/$(basename "$file")" ]; then echo "$rtl/$(basename "$file")"; else echo "$file"; fi
    done
    echo tb/tb_pkg.sv
    echo tb/tb_axil.sv
    echo tests/bist/bist_modes_tb.sv
  } > "$folder/files.f"
  begin=$(date +%s)
  $SIMULATOR -f "$folder/files.f" --top bist_modes_tb "$@" < /dev/null > "$folder/sim.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))
  [ $status -eq 0 ] && grep -q '^PASS bist modes' "$folder/sim.log"
}

if [ "${CASE:-}" = 1 ]; then
  rm -rf "$out"/*
  python3 tests/bist/modes_cases.py rtl "$out" > "$out/cases.txt" || fail "the cases were not written"
  failures=0
  count=0
  while IFS='|' read -r name plusargs messages; do
    count=$((count + 1))
    [ "$plusargs" = - ] && plusargs="$fault $expect"
    rtl_copy=
    [ -d "$out/$name/rtl" ] && rtl_copy="$out/$name/rtl"
    if simulate "$out/$name" "$rtl_copy" $plusargs; then
      echo "$name: FAIL, the test passed (${seconds} s)"
      failures=$((failures + 1))
      continue
    fi
    missing=$(echo "$messages" | tr ';' '\n' | while read -r message; do
      grep -q "$message" "$out/$name/sim.log" || echo "'$message'"
    done)
    if [ -z "$missing" ]; then
      echo "$name: pass, failed as intended in ${seconds} s:"
      echo "$messages" | tr ';' '\n' | while read -r message; do
        echo "  $(grep -m 1 "$message" "$out/$name/sim.log")"
      done
    else
      echo "$name: FAIL, no line with $missing, see $out/$name/sim.log"
      grep -m 3 'ERROR\|FAIL' "$out/$name/sim.log"
      failures=$((failures + 1))
    fi
  done < "$out/cases.txt"
  [ $count -gt 0 ] || fail "no cases"
  [ $failures -eq 0 ] || fail "$failures of $count broken designs passed or failed for another reason"
  echo "PASS: the test fails on each of the $count broken designs"
  exit 0
fi

simulate "$out" "" $fault $expect
passed=$?
grep '^expecting\|^drain\|BIST_STATUS\|ERROR\|^PASS\|^FAIL' "$out/sim.log"
echo "BIST mode changes on the top-level RTL: $seconds s, log $out/sim.log"
[ $passed -eq 0 ] || fail "BIST mode changes (status $status)"
