#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/regif}
mkdir -p "$build"

sources="
$root/rtl/sync_2ff.sv
$root/rtl/hs_req.sv
$root/rtl/hs_ack.sv
$root/rtl/regs_core.sv
$root/rtl/ahb_regs.sv
$root/rtl/reg_if.sv
"

# lint, unused bus bits and test_mode waived
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module reg_if $sources

verilator --binary --timing --timescale 1ns/1ps -j "${UNIT_JOBS:-8}" --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY \
  --top-module reg_if_tb --Mdir "$build/obj" -o reg_if_tb \
  $sources "$root/tests/unit/reg_if_tb.sv" >"$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  exit 1
}

# one run from zeros, the others from random start values
status=0
for run in "zero 1 3100" "random 1 3100" "random 2 500" "random 3 7900" "random 4 6170"; do
  set -- $run
  if [ "$1" = zero ]; then
    name="zero start, seed $2"
    log="$build/reg_if_tb_zero.log"
    start=0
  else
    name="seed $2"
    log="$build/reg_if_tb_seed$2.log"
    start=2
  fi
  if "$build/obj/reg_if_tb" +verilator+seed+$2 +verilator+rand+reset+$start +core_phase_ps=$3 >"$log" 2>&1 \
      && grep -q "reg_if_tb PASSED" "$log"; then
    echo "$name phase $3 ps: PASSED"
  else
    echo "$name phase $3 ps: FAILED (see $log)"
    tail -n 20 "$log"
    status=1
  fi
done
grep -h FIGURE "$build"/reg_if_tb_seed1.log || true
exit $status
