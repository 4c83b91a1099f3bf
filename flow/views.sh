#!/usr/bin/env bash
# ----------------------------------------------------------------------
# views.sh
# Hand-off views of one revision's final database
# ----------------------------------------------------------------------
set -euo pipefail

results=$1
out=$2
threads=${3:-4}

mkdir -p "$out"
export PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2"
export PROJECT_ROOT
PROJECT_ROOT="$(cd "$(dirname "$0")/.." && pwd)"
export VIEW_RESULTS="$results" VIEW_OUT="$out"

run() {
  local log=$1
  shift
  env "$@" openroad -exit -no_init -threads "$threads" -log "$out/$log.log" "$PROJECT_ROOT/flow/views.tcl" >/dev/null \
    || { echo "views: $log failed, see $out/$log.log"; exit 1; }
}

# Constraints first, since each corner's model reads them
for mode in func shift; do
  run "sdc_$mode" VIEW_TASK=sdc VIEW_MODE=$mode
done

for corner in slow typ fast; do
  run "corner_$corner" VIEW_TASK=corner VIEW_CORNER=$corner
done

run layout VIEW_TASK=layout

for file in clogher_odm.gds clogher_odm.lef clogher_odm.v clogher_odm.pg.v \
            clogher_odm.func.sdc clogher_odm.shift.sdc \
            clogher_odm_slow.lib clogher_odm_typ.lib clogher_odm_fast.lib \
            clogher_odm_slow.spef clogher_odm_typ.spef clogher_odm_fast.spef; do
  [ -s "$out/$file" ] || { echo "views: $out/$file is missing"; exit 1; }
done
echo "views: $out complete"
