#!/usr/bin/env bash
# ----------------------------------------------------------------------
# pictures.sh
# Floorplan and unit pictures of one database
# ----------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: pictures.sh ODB OUTDIR"
  exit 1
fi
odb=$1
out=$2
root="$(cd "$(dirname "$0")/.." && pwd)"

[ -s "$odb" ] || { echo "pictures: $odb is missing"; exit 1; }
mkdir -p "$out"
work=$(mktemp -d "$out/.dump.XXXXXX")
trap 'rm -rf "$work"' EXIT

DUMP_ODB="$odb" DUMP_TXT="$work/layout.txt" \
  openroad -exit -no_init -threads 1 "$root/flow/layout_dump.tcl" >"$work/dump.log" 2>&1 \
  || { tail -3 "$work/dump.log"; echo "pictures: dump of $odb failed"; exit 1; }

for picture in floorplan units; do
  rm -f "$out/$picture.png"
  "${PYTHON_EXE:-python3}" "$root/flow/layout_png.py" "$picture" "$work/layout.txt" "$out/$picture.png"
  [ -s "$out/$picture.png" ] || { echo "pictures: $out/$picture.png was not written"; exit 1; }
done
echo "pictures: $out/floorplan.png $out/units.png"
