#!/usr/bin/env bash
# Four-state Icarus run: no control output unknown after reset, nor across 50 stops of each clock.
# Usage: scripts/xcheck.sh [RTL_ROOT]   (default: this checkout)
set -euo pipefail
root=${1:-.}
out=${BUILD:-build}/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rtl=""
for file in $files; do
  rtl="$rtl $root/$file"
done

# The kit's cell models use specify constructs that Icarus only warns about.
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
  tests/xcheck/xcheck_tb.sv $rtl \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$out/compile.log" 2>&1 || {
  grep -v "sorry:" "$out/compile.log" | head -20
  echo "XCHECK FAIL (compile)"
  exit 1
}
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
