#!/bin/sh
# Builds and runs the key-equation unit testbench in Verilator for several seeds.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/keyeq}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

sources="
$root/rtl/gf_mul.sv
$root/rtl/gf_sqrt.sv
$root/rtl/keyeq_square.sv
$root/rtl/clk_gate.sv
$root/rtl/keyeq_loader.sv
$root/rtl/keyeq.sv
"

# lint, cell models and the assertions' use of the reset waived
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD --top-module keyeq \
  $sources -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" 2>&1 \
  | grep -v -e "$cells" -e "^ " -e "^%Error: Exiting" | grep "^%" && exit 1

verilator --binary --timing --timescale 1ns/1ps -j "${UNIT_JOBS:-8}" --assert --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module keyeq_tb --Mdir "$build/obj" -o keyeq_tb \
  $sources -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" "$root/tests/unit/keyeq_tb.sv" >"$build/build.log" 2>&1

# one run from zeros, the others from random start values; the unit tolerates a grant up to 6 cycles late
status=0
for run in "zero 1 4" "random 1 4" "random 2 4" "random 3 4" "random 4 6"; do
  set -- $run
  seed=$2
  vectors="$build/vectors_$seed.hex"
  python3 "$root/tests/unit/keyeq_vectors.py" --seed "$seed" "$root/tests/cases/key_0.hex" "$vectors"
  if [ "$1" = zero ]; then
    name="zero start, seed $seed"
    log="$build/keyeq_tb_zero.log"
    start=0
  else
    name="seed $seed"
    log="$build/keyeq_tb_seed$seed.log"
    start=2
  fi
  if "$build/obj/keyeq_tb" +verilator+seed+$seed +verilator+rand+reset+$start +vectors="$vectors" +max_wait=$3 \
      >"$log" 2>&1 && grep -q "keyeq_tb PASSED" "$log"; then
    echo "$name, grant wait up to $3: PASSED"
  else
    echo "$name, grant wait up to $3: FAILED (see $log)"
    tail -n 20 "$log"
    status=1
  fi
done
grep -h FIGURE "$build"/keyeq_tb_seed1.log || true
exit $status
