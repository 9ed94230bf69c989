#!/usr/bin/env bash
# Scan shift simulation through every chain of a gate-level netlist
# Usage: scripts/scan_flush.sh [NETLIST]   (default: build/flow/final.v)
set -uo pipefail
netlist=$(realpath -m "${1:-$(dirname "$0")/../build/flow/final.v}")
cd "$(dirname "$0")/.."
out=${BUILD:-build}/scan
reset_n=${SCAN_RESET_N:-0}

fail() {
  echo "SCAN FLUSH FAIL ($1)"
  exit 1
}

# inputs and tools
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $macros; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "missing $tool"
done
case $reset_n in
  0|1|x) ;;
  *) fail "SCAN_RESET_N must be 0, 1 or x" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# chains from the netlist; exit 3 is a broken chain, and the others still run
python3 tests/scan/trace_chains.py "$netlist" "$out" --models "$cells/sg13g2_stdcell.v" --macros $macros
traced=$?
[ "$traced" -eq 0 ] || [ "$traced" -eq 3 ] || fail "netlist not traced"

# The kit's cell models use specify constructs that Icarus only warns about.
iverilog -g2012 -o "$out/flush.vvp" -s scan_flush_tb tests/scan/scan_flush_tb.sv \
  "$out/netlist.v" "$out/cells.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/compile.log" 2>&1 || {
  grep -v "sorry:" "$out/compile.log" | head -20
  fail "compile"
}

# The flush takes well under a minute, so ten minutes is a hang.
timeout 600 vvp -n "$out/flush.vvp" $(cat "$out/chains.args") +reset_n="$reset_n" > "$out/run.log" 2>&1
status=$?
grep -v '\$finish' "$out/run.log"
[ "$status" -eq 0 ] || fail "simulator exit $status"
grep -q "^SCAN FLUSH PASS" "$out/run.log" || exit 1
[ "$traced" -eq 0 ] || fail "chains not traced"
