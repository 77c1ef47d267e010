#!/bin/bash
# Scan flush of a stitched netlist

# Usage: scripts/scan_flush.sh NETLIST [CHAIN_REPORT] [BUILD_DIR]
# Shifts two patterns through all 32 chains of NETLIST (module rre) in shift
# mode with tests/scan/rre_scan_tb.sv, derives each chain's length and
# inversion from the first and checks the second against them. The lengths
# are then held to CHAIN_REPORT (lines: chain position instance kind domain;
# default the newest *.chains beside the netlist, and none fails), counting
# its flops.
# Cell models are the kit's, read from $FLOW_HOME at run time. The kit's
# models are RVT only, so a run-time copy of the netlist names every cell's
# RVT twin, which has the same function. Tap, fill and decap cells take the
# kit's empty models.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
fail() {
  echo "scan_flush: FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "usage: scan_flush.sh NETLIST [CHAIN_REPORT] [BUILD_DIR]"
netlist=$1
[ -r "$netlist" ] && [ -s "$netlist" ] || fail "cannot read $netlist"
netlist=$(realpath "$netlist")
report=${2:-}
if [ -z "$report" ]; then
  report=$(ls -t "$(dirname "$netlist")"/*.chains 2>/dev/null | head -n 1)
fi
# A netlist without its report (an ECO's final netlist, say) fails, so that
# lengths are never left uncompared
[ -n "$report" ] || fail "no chain report given or beside $netlist"
[ -r "$report" ] || fail "cannot read chain report $report"
build=${3:-$root/build/scan_flush}
mkdir -p "$build"
build=$(realpath "$build")
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || fail "no kit cell models in $cells (FLOW_HOME)"

# Copy the netlist with RVT cell names
echo "scan_flush: netlist $netlist"
copy=$build/netlist_rvt.v
perl -pe 's/\b(\w+)_ASAP7_75t_(?:L|SL|SRAM)\b/$1_ASAP7_75t_R/g' "$netlist" > "$copy" \
  || fail "cannot copy $netlist"
grep -q '^module rre\b' "$copy" || fail "$netlist has no module rre"

# List the sources: kit cells, macro models, netlist, bench
files=$build/files.f
{
  ls "$cells"/asap7sc7p5t_*.v "$cells"/empty.v
  ls "$root"/tb/models/*.sv
  echo "$copy"
  echo "$root/tests/scan/rre_scan_tb.sv"
} > "$files"

# Run the simulator
log=$build/scan_flush.log
echo "scan_flush: log $log"
make -s -C "$root" -f tools/checks.mk scan-flush-sim SCAN_FILES="$files" > "$log" 2>&1
status=$?
grep -E '^scan_flush:|SCAN FLUSH|ERROR|Error' "$log" | grep -v 'second_pattern_mismatches 0$' | head -n 40
[ $status -eq 0 ] || fail "simulation exit $status"
grep -q '^SCAN FLUSH PASS' "$log" || fail "no pass line in $log"
chains=$(grep -c '^scan_flush: chain ' "$log")
[ "$chains" -eq 32 ] || fail "$chains chains reported, 32 expected"

# Hold the lengths to the chain report
echo "scan_flush: chain report $report"
awk '
  FNR == NR && /^[0-9]/ && $4 == "flop" { flops[$1]++; next }
  FNR == NR { next }
  /^scan_flush: chain / {
    chain = $3; length_seen = $5; compared++
    if (flops[chain] != length_seen) {
      printf "scan_flush: chain %d: %d flops shifted, %d in the report\n", chain, length_seen, flops[chain]
      bad++
    }
  }
  END {
    for (chain in flops) reported++
    printf "scan_flush: %d chains compared with the report, %d differ, %d chains in the report\n", compared, bad, reported
    exit (bad > 0 || reported != compared)
  }' "$report" "$log" || fail "chain lengths differ from $report"
echo "scan_flush: PASS"
