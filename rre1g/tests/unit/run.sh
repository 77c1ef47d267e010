#!/bin/bash
# Unit tests of the free list, register port, slice and drain

# Usage: tests/unit/run.sh [BUILD_DIR [BENCH...]]
# Builds each bench with Verilator, runs it, and prints PASS or FAIL a test.
# A run passes only when it exits 0, prints PASS and prints no ERROR or FAIL.
# BENCH names limit the run to those benches: freelist, regs, regs_sweep,
# regs_held, regs_quick, slice, drain.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
shift $(( $# > 0 ? 1 : 0 ))
benches=" ${*:-freelist regs regs_sweep regs_held regs_quick slice drain} "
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

# Tell whether a bench was asked for
wanted() {
  [[ $benches == *" $1 "* ]]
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
if wanted freelist; then
  build_bench freelist --top-module tb_freelist "$unit/tb_freelist.sv" \
    "$rtl/rre_freelist.sv" "$rtl/rre_free_ram.sv" "$models/fakeregfile_64x64.sv"
  for seed in 1 2 3 4 5 6 7 8 9 10; do
    run_test "freelist_seed$seed" "$build/obj_freelist/Vtb_freelist" +seed=$seed
  done
fi

# Register port, three seeds at four clock phases
if wanted regs || wanted regs_sweep || wanted regs_held || wanted regs_quick; then
  build_bench regs --top-module tb_regs "$unit/tb_regs.sv" \
    "$rtl/rre_regs.sv" "$rtl/rre_revision.sv" "$rtl/rre_sync.sv" "$rtl/rre_reset_sync.sv"
fi
if wanted regs; then
  for seed in 1 2 3; do
    for offset in 0 300 571 900; do
      run_test "regs_seed${seed}_offset$offset" "$build/obj_regs/Vtb_regs" +seed=$seed +offset=$offset
    done
  done
fi

# Register port, a clk_core reset swept over one access at four clock phases
if wanted regs_sweep; then
  for offset in 0 300 571 900; do
    run_test "regs_sweep_offset$offset" "$build/obj_regs/Vtb_regs" +sweep +hold=0 +seed=1 +offset=$offset
  done
fi

# The same sweep with reg_req held 3 and 12 edges past reg_ack
if wanted regs_held; then
  for hold in 3 12; do
    run_test "regs_held${hold}_offset571" "$build/obj_regs/Vtb_regs" +sweep +hold=$hold +seed=1 +offset=571
  done
fi

# Register port, a read raised right after a write, with a clk_core reset swept over both
if wanted regs_quick; then
  for offset in 0 571; do
    run_test "regs_quick_offset$offset" "$build/obj_regs/Vtb_regs" +quick +seed=1 +offset=$offset
  done
fi

# Slices 0 to 3
if wanted slice; then
  for slice in 0 1 2 3; do
    build_bench slice$slice --top-module tb_slice -GSLICE=$slice "$unit/tb_slice.sv" \
      "$rtl/rre_slice.sv" "$rtl/rre_cell_ram.sv" "$models/fakeram_256x128.sv"
    run_test "slice$slice" "$build/obj_slice$slice/Vtb_slice"
  done
fi

# Drain pick with the context table and link memories, three seeds
if wanted drain; then
  build_bench drain --top-module tb_drain "$unit/tb_drain.sv" \
    "$rtl/rre_drain.sv" "$rtl/rre_ctx.sv" "$rtl/rre_link.sv" "$rtl/rre_link_ram.sv" "$models/fakeregfile_128x64.sv"
  for seed in 1 2 3; do
    run_test "drain_seed$seed" "$build/obj_drain/Vtb_drain" +seed=$seed
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
