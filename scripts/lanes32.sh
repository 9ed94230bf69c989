#!/usr/bin/env bash
# Bench run lanes32 on a copy of the RTL built with LANES = 32.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${BUILD:-build}/lanes32
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# The sign-off bench may not override parameters, so the copy carries the value
sed -i 's/^\(\s*parameter int LANES = \)24$/\132/' "$out/rtl/karajo_acq.sv"
if ! grep -q '^\s*parameter int LANES = 32$' "$out/rtl/karajo_acq.sv"; then
  echo "LANES32 FAIL: no 'parameter int LANES = 24' line to change in rtl/karajo_acq.sv"
  exit 1
fi

# The sign-off bench's Verilator options, with the kit's SRAM and cell models.
# The C++ is compiled at -O0, because the bench's largest file then takes
# under a minute against several at -O1, while the run stays near 30 s.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rtl=""
for file in $files; do
  rtl="$rtl $out/$file"
done
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module karajo_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Itb \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl tb/tb_clock.sv tb/karajo_tb.sv > "$out/build.log" 2>&1 &&
  make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "LANES32 FAIL (build)"
  exit 1
}

"$out/obj/bench" +verilator+seed+1 +test=lanes32 > "$out/run.log" 2>&1 || true
cat "$out/run.log"

# Verilator's own lines after $finish begin with "- "
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  echo "LANES32 FAIL: the run ended with '$last', see $out/run.log"
  exit 1
fi
