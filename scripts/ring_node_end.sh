#!/usr/bin/env bash
# Ring node alone at the end of an acquisition after a ring reset, with the end toggle
# resolved 0 or 1 ring_clk samples after the busy level, and 1 before as a control.
# Usage: scripts/ring_node_end.sh [RTL_ROOT] [+skew=N]   (default: this checkout, all three)
set -euo pipefail
cd "$(dirname "$0")/.."
root=.
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  root=$1
  shift
fi
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "RING NODE END FAIL ($tool not found)"
    exit 1
  fi
done
out=${BUILD:-build}/ring_node_end
mkdir -p "$out"

# The package comes first, as ring_node imports it.
rtl=""
for file in karajo_pkg sync_2ff sync_3ff reset_sync link_handshake ring_node; do
  rtl="$rtl $root/rtl/$file.sv"
done

# Icarus only warns ("sorry") about constant selects in always_comb.
iverilog -g2012 -o "$out/ring_node_end.vvp" -s ring_node_end_tb $rtl tests/unit/ring_node_end_tb.sv \
  > "$out/compile.log" 2>&1 || {
  grep -v "sorry:" "$out/compile.log" | head -20
  echo "RING NODE END FAIL (compile)"
  exit 1
}
vvp -n "$out/ring_node_end.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -v "\$finish called" "$out/run.log"
if ! grep -q "^RING NODE END" "$out/run.log"; then
  echo "RING NODE END FAIL (no result line)"
  exit 1
fi
grep -q "^RING NODE END PASS" "$out/run.log"
