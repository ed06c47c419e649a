#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/bench}
PERIOD_NS=0.8889

# SIGN-OFF RUNS
RUNS=(
  "test=workload"
  "test=sweep_bound"
  "test=overflow"
  "test=read_clear"
  "test=cancel"
  "test=ecc"
  "test=reset_core"
  "test=reset_dma"
  "test=reset_overlap"
  "test=config"
  "test=random +seed=1"
  "test=random +seed=2"
)

# RANDOM START
# Power-up from random flop and memory contents, with both resets held for the 32 DMA cycles
# that *Integration notes*, section *Reset sequencing*, asks for, and once for 12, near the
# least the FIFO clear needs.
RUNS+=(
  "test=random +seed=3 +hold_ns=64 +verilator+rand+reset+2 +verilator+seed+3"
  "test=random +seed=4 +hold_ns=64 +verilator+rand+reset+2 +verilator+seed+4"
  "test=reset_overlap +hold_ns=24 +verilator+rand+reset+2 +verilator+seed+5"
)

# Runs named on the command line, such as "test=random +seed=2", replace the list.
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -j 4 --top-module flow_counter_tb -f tb/bench.f \
  -Mdir "$BUILD/obj" > "$BUILD/build.log" 2>&1 || { echo "build failed, see $BUILD/build.log"; exit 1; }

passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log="$BUILD/$name.log"
  read -r -a args <<< "+$run"
  timeout 600 "$BUILD/obj/Vflow_counter_tb" "${args[@]}" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run ($last)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
