#!/bin/bash
# Four-state check of the outputs after reset

# Usage: scripts/xcheck.sh [RTL_DIR] [BUILD_DIR] [PATCH]
# Runs tests/xcheck/rre_xcheck_tb.sv on the RTL top in the simulator's four
# states (tools/xcheck.mk, target xcheck-sim). Fails when the run fails, or
# when its log lacks the bench's pass line. With PATCH, the RTL is copied to
# BUILD_DIR/rtl and patched there first (paths a/rtl/... in the patch).

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
build=${2:-$root/build/xcheck}
mkdir -p "$build"
build=$(realpath "$build")
files=$build/files.f
log=$build/xcheck.log

# Copy and patch the RTL for a deliberately broken case
if [ $# -ge 3 ]; then
  patch_file=$(realpath "$3")
  rm -rf "$build/rtl"
  cp -r "$rtl" "$build/rtl"
  rtl=$build/rtl
  echo "xcheck: applying $patch_file"
  if ! patch -s -p1 -d "$build" < "$patch_file"; then
    echo "xcheck: FAIL: patch does not apply"
    exit 1
  fi
fi

# List the sources: macro models, RTL, bench
if [ ! -f "$rtl/rre.sv" ]; then
  echo "xcheck: FAIL: no rre.sv in $rtl"
  exit 1
fi
{
  ls "$root"/tb/models/*.sv
  ls "$rtl"/*.sv
  echo "$root/tests/xcheck/rre_xcheck_tb.sv"
} > "$files"
echo "xcheck: RTL $rtl, $(wc -l < "$files") files, log $log"

# Run the simulator
make -s -C "$root" -f tools/xcheck.mk xcheck-sim XCHECK_FILES="$files" > "$log" 2>&1
status=$?
grep -E '^xcheck:|XCHECK|unknown' "$log" | head -n 20
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL: simulation exit $status"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: FAIL: no pass line in $log"
  exit 1
fi
echo "xcheck: PASS"
