#!/bin/bash
# Unit tests of the free list, register port and slice

# Usage: tests/unit/run.sh [BUILD_DIR]
# Builds each bench with Verilator, runs it, and prints PASS or FAIL a test.
# A run passes only when it exits 0, prints PASS and prints no ERROR or FAIL.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
threads=${UNIT_THREADS:-2}
rtl=$root/rtl
models=$root/tb/models
unit=$root/tests/unit
mkdir -p "$build"
passed=0
failed=0

# Build one bench; a failed build fails its tests
build_bench() {
  local name=$1
  shift
  echo "build $name"
  rm -rf "$build/obj_$name"
  if verilator --binary --timing -j "$threads" -Wno-fatal -Mdir "$build/obj_$name" "$@" \
      > "$build/build_$name.log" 2>&1; then
    return 0
  fi
  tail -n 20 "$build/build_$name.log"
  return 1
}

# Run one test and print its verdict
run_test() {
  local label=$1
  shift
  local log=$build/$label.log
  if [ ! -x "$1" ]; then
    echo "FAIL $label (no binary)"
    failed=$((failed + 1))
    return
  fi
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log" && ! grep -qE '^(ERROR|FAIL)|%Error' "$log"; then
    echo "PASS $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label (exit $status, log $log)"
    grep -E '^(ERROR|FAIL)|%Error' "$log" | head -n 5
    failed=$((failed + 1))
  fi
}

# Free list, ten seeds
build_bench freelist --top-module tb_freelist "$unit/tb_freelist.sv" \
  "$rtl/rre_freelist.sv" "$rtl/rre_free_ram.sv" "$models/fakeregfile_64x64.sv"
for seed in 1 2 3 4 5 6 7 8 9 10; do
  run_test "freelist_seed$seed" "$build/obj_freelist/Vtb_freelist" +seed=$seed
done

# Register port, three seeds at four clock phases
build_bench regs --top-module tb_regs "$unit/tb_regs.sv" \
  "$rtl/rre_regs.sv" "$rtl/rre_sync.sv" "$rtl/rre_reset_sync.sv"
for seed in 1 2 3; do
  for offset in 0 300 571 900; do
    run_test "regs_seed${seed}_offset$offset" "$build/obj_regs/Vtb_regs" +seed=$seed +offset=$offset
  done
done

# Slices 0 to 3
for slice in 0 1 2 3; do
  build_bench slice$slice --top-module tb_slice -GSLICE=$slice "$unit/tb_slice.sv" \
    "$rtl/rre_slice.sv" "$rtl/rre_cell_ram.sv" "$models/fakeram_256x128.sv"
  run_test "slice$slice" "$build/obj_slice$slice/Vtb_slice"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
