#!/bin/sh
set -eu

gds=${1:?usage: antenna_strict.sh GDS OUTDIR [strict|plain]}
out=${2:?usage: antenna_strict.sh GDS OUTDIR [strict|plain]}
mode=${3:-strict}
threads=${ANTENNA_THREADS:-4}
topcell=${ANTENNA_TOPCELL:-nacre_top}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
here=$(dirname "$0")

test -f "$gds" || { echo "antenna: no layout $gds" >&2; exit 1; }
test -f "$kit_deck" || { echo "antenna: no kit deck $kit_deck" >&2; exit 1; }

# KLayout takes a relative report path from the layout's folder, so both are
# made absolute.
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# STRICT DECK
# The kit's deck marks a gate as protected when any diffusion joins its net
# on any layer, and then allows a ratio of 20000. The copy counts a diffusion
# only on the layers at and above the one that joins it, and keeps the ratio
# limits without diode for every gate.
if [ "$mode" = strict ]; then
  deck=$out/strict.drc
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
      -e 's/{ var =>/{ "d" => diode, var =>/' \
      -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
      "$kit_deck" > "$deck"

  expect() {
    found=$(grep -c -F -- "$2" "$deck" || true)
    [ "$found" = "$1" ] || { echo "antenna: edit did not apply, $found lines with: $2" >&2; exit 1; }
  }
  expect 1 "\"put('has_diode', 0)\""
  expect 1 '{ "d" => diode, var => eval(layer.to_s) }'
  expect 1 "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""
  expect 1 "script_dir = '$deck_dir'"
  expect 0 'area(d) > 0.16 ? 1 : 0'
  expect 0 'File.dirname(__FILE__)'
elif [ "$mode" = plain ]; then
  deck=$kit_deck
else
  echo "antenna: mode is strict or plain, not $mode" >&2
  exit 1
fi

# RUN
report=$out/$mode.lyrdb
log=$out/$mode.log
rm -f "$report"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
  -rd threads="$threads" > "$log" 2>&1 \
  || { tail -20 "$log" >&2; echo "antenna: KLayout failed" >&2; exit 1; }

# An error while the report is written still leaves KLayout with status 0.
if grep -q '^ERROR' "$log"; then
  grep '^ERROR' "$log" >&2
  echo "antenna: KLayout failed" >&2
  exit 1
fi
echo "antenna: $mode deck on $gds took $(( $(date +%s) - start )) s" | tee "$out/$mode.time"

# SUMMARY
status=0
python3 "$here/antenna_summary.py" "$report" --csv "$out/$mode.csv" > "$out/$mode.summary" || status=$?
cat "$out/$mode.summary"
exit $status
