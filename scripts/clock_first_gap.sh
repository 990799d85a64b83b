#!/bin/sh
# Judges routing the clock first at global route: the clock nets of a
# global-routed database are routed in detail alone and extracted, put into
# the global route estimate of every other net, and the FF hold endpoints
# under the margin are compared with the extraction of the routed block.
# The clock nets of the routed block's own extraction are put into the
# estimate as well, as the bound that routing the clock first could reach.
#
# usage: scripts/clock_first_gap.sh BUILD_FLOW_DIR OUT_DIR
#   BUILD_FLOW_DIR holds groute.odb, droute.odb and eco.spef of one run
# run from the repository, with the values that flow/flow.mk and
# flow/backend.mk give the flow's sessions:
#   FLOW_HOME_DIR=$PWD/flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7
#   FLOW_VT="LVT SLVT" DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*"
#   MACRO_HALO=2.16 FUNC_SDC=$PWD/constraints/ubr_func.sdc HOLD_MARGIN_PS=10
#   OUT_DIR=(a scratch folder) NUM_THREADS=(threads a session)
set -eu
src=$1
out=$2
mkdir -p "$out"
for f in groute.odb droute.odb eco.spef; do
  [ -f "$src/$f" ] || { echo "clock_first_gap: no $src/$f" >&2; exit 1; }
done
run() { openroad -exit -no_init -no_splash -threads "$NUM_THREADS" "$@"; }
export RC_DIR="$out"
RC_DB=$src/groute.odb run -log "$out/clock_first_route.log" scripts/clock_first_route.tcl > "$out/clock_first_route.out" 2>&1
RC_DB=$src/groute.odb RC_EST_SPEF=$out/estimate.spef run -log "$out/estimate.log" scripts/clock_first_timing.tcl > /dev/null 2>&1
cmp -s "$out/estimate_slow.spef" "$out/estimate_fast.spef" || { echo "clock_first_gap: the estimate differs by corner" >&2; exit 1; }
python3 scripts/spef_merge.py --base "$out/estimate_fast.spef" --replace "$out/clock_first.spef" \
  --nets "$out/clock_nets.txt" --out "$out/with_clock_first.spef"
python3 scripts/spef_merge.py --base "$out/estimate_fast.spef" --replace "$src/eco.spef" \
  --nets "$out/clock_nets.txt" --out "$out/with_clock_extracted.spef"
RC_DB=$src/droute.odb RC_SPEF=$src/eco.spef RC_OUT=$out/extracted.txt run -log "$out/timing_extracted.log" scripts/clock_first_timing.tcl > /dev/null 2>&1 &
a=$!
RC_DB=$src/groute.odb RC_SPEF=$out/estimate_fast.spef RC_OUT=$out/estimate.txt run -log "$out/timing_estimate.log" scripts/clock_first_timing.tcl > /dev/null 2>&1 &
b=$!
wait $a
wait $b
RC_DB=$src/groute.odb RC_SPEF=$out/with_clock_first.spef RC_OUT=$out/clock_first.txt run -log "$out/timing_clock_first.log" scripts/clock_first_timing.tcl > /dev/null 2>&1 &
a=$!
RC_DB=$src/groute.odb RC_SPEF=$out/with_clock_extracted.spef RC_OUT=$out/clock_extracted.txt run -log "$out/timing_clock_extracted.log" scripts/clock_first_timing.tcl > /dev/null 2>&1 &
b=$!
wait $a
wait $b
for f in extracted estimate clock_first clock_extracted; do
  [ -s "$out/$f.txt" ] || { echo "clock_first_gap: no endpoints in $out/$f.txt" >&2; exit 1; }
done
python3 scripts/clock_first_gap.py --extracted "$out/extracted.txt" --margin "$HOLD_MARGIN_PS" \
  estimate="$out/estimate.txt" clock_routed_first="$out/clock_first.txt" \
  clock_from_routed_block="$out/clock_extracted.txt"

# where the estimate's FF hold slack departs from the extraction's, on the
# extraction's paths under the margin
RC_DB=$src/droute.odb RC_SPEF=$src/eco.spef RC_OUT=$out/paths_extracted.txt run -log "$out/paths_extracted.log" scripts/hold_gap_paths.tcl > /dev/null 2>&1
awk '{print $1, $2}' "$out/paths_extracted.txt" > "$out/pairs.txt"
RC_DB=$src/groute.odb RC_PAIRS=$out/pairs.txt RC_OUT=$out/paths_estimate.txt run -log "$out/paths_estimate.log" scripts/hold_gap_paths.tcl > /dev/null 2>&1
python3 scripts/hold_gap_paths.py --extracted "$out/paths_extracted.txt" --estimate "$out/paths_estimate.txt"
