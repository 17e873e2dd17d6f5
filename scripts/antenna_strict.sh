#!/bin/bash
# Antenna check of a level's GDS with the kit's deck made stricter: a driver
# that only a higher metal joins is not taken as a diode, so nets across a
# hardened block's edge are judged as the wafer sees them during processing.
set -euo pipefail
level=$1
gds=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# Run-time copy of the deck with the diode credit taken out
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"
for change in "has_diode', 0" '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area"; do
  grep -qF "$change" "$out/antenna_strict.drc" || { echo "antenna: the deck no longer takes the change $change"; exit 2; }
done

rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$level" \
  -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; exit 2; }
grep -q "Executing rule Ant" "$out/antenna.log" || { echo "antenna: no rule ran, see $out/antenna.log"; exit 2; }

# Every item in the report is a violation
test -s "$out/antenna.lyrdb" || { echo "antenna: no report, see $out/antenna.log"; exit 2; }
! grep -q "^ERROR" "$out/antenna.log" || { grep "^ERROR" "$out/antenna.log"; exit 2; }
items=$(grep -c "<item>" "$out/antenna.lyrdb" || true)
echo "antenna $level: $items violations (report $out/antenna.lyrdb)"
test "$items" -eq 0
