#!/usr/bin/env bash
# Antenna ratios on the GDS with SRAM metal and gates, a driver joined per layer.
# Usage: scripts/antenna_strict.sh [GDS]   (default: build/flow/final.gds)
set -euo pipefail
gds=${1:-${BUILD:-build}/flow/final.gds}
odb=$(dirname "$gds")/final.odb
out=${BUILD:-build}/flow/antenna
threads=${THREADS:-4}
mkdir -p "$out"

# The deck reads its report path relative to the GDS's folder.
out=$(realpath "$out")
rm -f "$out/strict.lyrdb" "$out/antenna_strict.rpt"
test -f "$gds" || { echo "ANTENNA STRICT FAIL: no $gds"; exit 1; }
test -f "$odb" || { echo "ANTENNA STRICT FAIL: no $odb"; exit 1; }

# The kit's deck lets a driver or diode protect every layer once any metal
# joins it to the gate, so a driver that only Metal5 reaches also clears the
# Metal2 below. The copy counts each layer's metal unless a junction of more
# than 0.16 um2 is joined by that layer or one below, and never applies the
# higher ratio allowed with a diode.
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA STRICT FAIL: deck edit missing: $edit"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=karajo_acq -rd report="$out/strict.lyrdb" \
  -rd threads="$threads" -rd log="$out/strict.log" > "$out/klayout.log" 2>&1 || {
  tail -5 "$out/klayout.log"
  echo "ANTENNA STRICT FAIL: klayout stopped"
  exit 1
}
grep -q "Executing rule Ant.i" "$out/klayout.log" || { echo "ANTENNA STRICT FAIL: deck did not finish"; exit 1; }
test -s "$out/strict.lyrdb" || { echo "ANTENNA STRICT FAIL: no report written"; exit 1; }
for layer in activ_drw gatpoly_drw cont_drw metal1_drw; do
  grep -q "$layer has [1-9]" "$out/klayout.log" || { echo "ANTENNA STRICT FAIL: no $layer shapes read"; exit 1; }
done

openroad -python -exit scripts/antenna_strict.py "$out/strict.lyrdb" "$odb" "$out/antenna_strict.rpt" \
  > "$out/report.log" 2>&1 || true
cat "$out/antenna_strict.rpt" 2>/dev/null || tail -5 "$out/report.log"
grep -q "^ANTENNA STRICT PASS" "$out/antenna_strict.rpt"
