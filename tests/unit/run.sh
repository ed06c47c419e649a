#!/bin/sh
# Builds and runs the unit tests with Verilator; the first argument is the build folder.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
mkdir -p "$work"
cd "$root"

rtl="rtl/flow_counter_pkg.sv $(ls rtl/*.sv | grep -v _pkg)"
failed=0

run() {
  name=$1
  shift
  rm -rf "$work/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir "$work/$name" -o "$name" "$@" > "$work/$name.build.log" 2>&1; then
    echo "$name: build failed, see $work/$name.build.log"
    failed=1
    return
  fi
  "$work/$name/$name" > "$work/$name.log" 2>&1 || true
  if tail -n 20 "$work/$name.log" | grep -q "^TEST PASS"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $work/$name.log"
    failed=1
  fi
}

run secded --top-module secded_tb rtl/flow_counter_pkg.sv rtl/secded_encode.sv rtl/secded_syndrome.sv rtl/secded_decode.sv tests/unit/secded_tb.sv
for banks in 8 6 10; do
  run pipeline_$banks --top-module pipeline_tb -GNUM_BANKS=$banks $rtl tb/models/*.sv tests/unit/pipeline_tb.sv
done

exit $failed
