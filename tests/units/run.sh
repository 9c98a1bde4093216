#!/bin/sh
# Collar and BIST unit test on Verilator, or on the simulator given in SIMULATOR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/units}
mode=${1:-verilator}
mkdir -p "$build"

sources="
$root/rtl/sram_1r1w.sv
$root/rtl/mbist_seq.sv
$root/rtl/mbist_endpoint.sv
$root/rtl/mbist_ctrl.sv
$root/rtl/clock_gate.sv
$root/rtl/reset_pipe.sv
$root/sim/macros/fakeregfile_128x64.sv
$root/sim/macros/fakeregfile_64x64.sv
$root/sim/macros/fakeregfile_32x46.sv
$root/sim/cells/ICGx1_ASAP7_75t_R.sv
$root/tests/units/mbist_unit_collar.sv
$root/tests/units/mbist_unit_channel.sv
$root/tests/units/mbist_unit_fifo.sv
$root/tests/units/mbist_unit_stats.sv
$root/tests/units/mbist_unit_tb.sv
"

case $mode in
  verilator)
    verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal \
      --top-module mbist_unit_tb --Mdir "$build/obj_dir" -o mbist_unit_tb \
      $sources > "$build/verilator_build.log" 2>&1 || {
        tail -20 "$build/verilator_build.log"
        echo "FAIL: build"
        exit 1
      }
    ;;
  simulator)
    if [ -z "${SIMULATOR:-}" ]; then
      echo "FAIL: SIMULATOR is not set"
      exit 1
    fi
    ;;
  *)
    echo "usage: $0 [verilator|simulator]"
    exit 2
    ;;
esac

simulate() {
  if [ "$mode" = verilator ]; then
    "$build/obj_dir/mbist_unit_tb" "$@"
  else
    $SIMULATOR $sources -top mbist_unit_tb "$@"
  fi
}

failures=0

# name, outcome, plusargs
check() {
  name=$1
  outcome=$2
  shift 2
  log="$build/${mode}_$name.log"
  simulate "$@" > "$log" 2>&1
  status=$?
  if [ "$outcome" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^PASS$' "$log" && ! grep -q 'ERROR' "$log"; then
      result=pass
    else
      result=FAIL
    fi
  else
    if [ $status -ne 0 ] && grep -q "$outcome" "$log"; then
      result="pass (failed as intended)"
    else
      result=FAIL
    fi
  fi
  [ "$result" = FAIL ] && failures=$((failures + 1))
  printf '%-18s %s\n' "$name" "$result"
}

check good pass
check chan2_payload_b pass +macro_fault=u_chan2.u_payload_b +expect_fail=00020
check payload_a pass +macro_fault=u_payload_a +expect_fail=00055
check cpl_fifo3 pass +macro_fault=u_cpl_fifo3.u_ram +expect_fail=00800
check stats_latency pass +macro_fault=u_stats.u_latency_ram +expect_fail=02000
check unit64 pass +macro_fault=u_unit64 +expect_fail=08000
check unit32 pass +macro_fault=u_unit32 +expect_fail=10000
check fault_unexpected 'fail 0020, expected 0000' +macro_fault=u_chan2.u_payload_b

grep -h 'cycles from start\|done in' "$build/${mode}_good.log"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases"
  exit 1
fi
echo "PASS"
