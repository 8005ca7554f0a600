#!/usr/bin/env bash
# Usage: finish_gds.sh IN.gds OUT.gds WORK_DIR KEEPOUT_FILE REPORT
# Adds the seal ring round the die, fill in tiles for Activ, GatPoly and
# Metal1 to Metal5, and the kit's TopMetal fill.
set -euo pipefail

in=$1 out=$2 work=$3 keepout=$4 report=$5
flow=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
scripts=$kit/tech/scripts
export PDK=ihp-sg13g2 KLAYOUT_PATH=$kit
mkdir -p "$work"

# SEAL RING
# The ring spans the die, whose size the DEF gives.
read -r width height < <(awk '/^UNITS DISTANCE MICRONS/ {units = $4}
  /^DIEAREA/ {print ($7 - $3) / units, ($8 - $4) / units; exit}' "${in%.gds}.def")
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$width" -rd height="$height" \
  -rd input="$in" -rd output="$work/sealed.gds"

# FILL
# The kit's TopMetal fill goes first: it is quick on a layout without the
# tiles of the lower layers.
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd no_activ -rd no_metal \
  -rd output_file="$work/top_filled.gds" "$work/sealed.gds"
klayout -zz -r "$flow/fill.py" -rd input="$work/top_filled.gds" -rd output="$out" \
  -rd keepout_file="$keepout" -rd report="$report"
