#!/bin/sh
# Builds and runs the syndrome, evaluation and output stage testbenches in Verilator.
# HORNER_CELLS_LIST picks the array sizes (default: every accepted size), UNIT_SEEDS the seeds of the random
# start values and stalls (default 1 2).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/datapath}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sizes=${HORNER_CELLS_LIST:-"6 7 8 9 10 11 12"}
seeds=${UNIT_SEEDS:-"1 2"}
first_seed=${seeds%% *}
mkdir -p "$build"

flags="--binary --timing --timescale 1ns/1ps -j ${UNIT_JOBS:-8} --assert --x-initial unique --x-assign unique
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
models="-v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v"
common="$root/rtl/gf_mul.sv $root/rtl/clk_gate.sv"
syndrome="$common $root/rtl/syn_cell.sv $root/rtl/syn_array.sv"
evaluation="$common $root/rtl/horner_cell.sv $root/rtl/loc_store.sv $root/rtl/eval_array.sv"
passed=0
failed=0

# build NAME LOG COMMAND..: passes on exit 0
build() {
  name=$1
  log=$2
  shift 2
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
}

# run NAME LOG COMMAND..: passes only on exit 0 and its own closing line with no failure
run() {
  name=$1
  log=$2
  shift 2
  if "$@" >"$log" 2>&1 && grep -q "_tb: [0-9]* passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -m1 -E 'start to done|after eval done' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
}

# run_starts NAME LOG_STEM COMMAND..: one run from zeros, with the first seed for the stalls, and one run
# from random start values per seed
run_starts() {
  label=$1
  stem=$2
  shift 2
  run "$label, zero start" "${stem}_zero.log" "$@" +verilator+rand+reset+0 +verilator+seed+$first_seed
  for seed in $seeds; do
    run "$label, seed $seed" "${stem}_seed$seed.log" "$@" +verilator+rand+reset+2 +verilator+seed+$seed
  done
}

# lint, with the cell models, the assertions' use of the reset and the key data bits that the
# evaluation leaves unread waived
for top in syn_array eval_array out_stage; do
  if verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SYNCASYNCNET --top-module $top $common "$root/rtl/syn_cell.sv" \
      "$root/rtl/syn_array.sv" "$root/rtl/horner_cell.sv" "$root/rtl/loc_store.sv" "$root/rtl/eval_array.sv" \
      "$root/rtl/out_stage.sv" $models 2>&1 | grep -v -e "$cells" -e "^ " -e "^%Error: Exiting" \
      | grep "^%" | grep -v "Bits of signal are not used: 'key_rdata'"; then
    failed=$((failed + 1))
    echo "FAIL lint $top"
  fi
done

python3 "$root/tests/unit/datapath_vectors.py" syndrome "$build/syndrome" || failed=$((failed + 1))
python3 "$root/tests/unit/datapath_vectors.py" evaluation "$build/evaluation" || failed=$((failed + 1))

build "syn_array build" "$build/syn_build.log" verilator $flags --top-module syn_array_tb \
  --Mdir "$build/obj_syn" -o syn_array_tb $syndrome "$root/tests/unit/syn_array_tb.sv" $models
run_starts "syn_array" "$build/syn_array" "$build/obj_syn/syn_array_tb" +vectors="$build/syndrome"

for n in $sizes; do
  build "eval_array $n cells build" "$build/eval_build_$n.log" verilator $flags -GHORNER_CELLS=$n \
    --top-module eval_array_tb --Mdir "$build/obj_eval_$n" -o eval_array_tb $evaluation \
    "$root/tests/unit/eval_array_tb.sv" $models
  run_starts "eval_array $n cells" "$build/eval_array_$n" "$build/obj_eval_$n/eval_array_tb" \
    +vectors="$build/evaluation"
  build "out_stage $n cells build" "$build/out_build_$n.log" verilator $flags -GHORNER_CELLS=$n \
    --top-module out_stage_tb --Mdir "$build/obj_out_$n" -o out_stage_tb "$root/rtl/clk_gate.sv" \
    "$root/rtl/out_stage.sv" "$root/tests/unit/out_stage_tb.sv" $models
  run_starts "out_stage $n cells" "$build/out_stage_$n" "$build/obj_out_$n/out_stage_tb"
done

echo "datapath: $passed passed, $failed failed"
test "$failed" -eq 0
