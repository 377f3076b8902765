#!/bin/sh
# ============================================================================
# efov_search_engine.sh
# Builds and runs the front-end unit testbench
# ============================================================================
# Usage: tb/unit/efov_search_engine.sh [BUILD_DIR] [LANES ..], from the
# repository root. Every LANES value (default 32 16 8) is built and run.

set -eu

BUILD=${1:-build/front}
if [ $# -gt 0 ]; then
  shift
fi
LANES_LIST=${*:-32 16 8}
REF=$(realpath -m "$BUILD/ref")
RTL=rtl

mkdir -p "$BUILD"
python3 tb/unit/efov_search_engine_ref.py "$REF"

status=0
for lanes in $LANES_LIST; do
  obj=$BUILD/obj_$lanes
  verilator --binary --timing --assert -Wno-fatal -j 2 \
    --Mdir "$obj" --top-module efov_search_engine_tb -GLANES="$lanes" -GREFDIR="\"$REF\"" \
    $RTL/efov_clock_gate.sv $RTL/efov_skid.sv $RTL/efov_frame_writer.sv $RTL/efov_frame_bank.sv \
    $RTL/efov_frame_store.sv $RTL/efov_search_ctrl.sv $RTL/efov_search_xfer.sv \
    $RTL/efov_sad_lane.sv $RTL/efov_lane_array.sv $RTL/efov_best_match.sv \
    $RTL/efov_correlation.sv $RTL/efov_search_engine.sv \
    tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv \
    tb/unit/efov_search_engine_tb.sv > "$BUILD/build_$lanes.log" 2>&1 \
    || { echo "BUILD FAIL LANES=$lanes (see $BUILD/build_$lanes.log)"; exit 1; }
  if "$obj/Vefov_search_engine_tb" > "$BUILD/run_$lanes.log" 2>&1; then
    echo "PASS LANES=$lanes: $(grep -E 'passed' "$BUILD/run_$lanes.log")"
  else
    echo "FAIL LANES=$lanes (see $BUILD/run_$lanes.log)"
    status=1
  fi
  grep -E 'search_cycles' "$BUILD/run_$lanes.log" || true
done
exit $status
