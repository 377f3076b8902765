#!/bin/sh
# ============================================================================
# efov_math_units.sh
# Builds and runs the math unit testbenches
# ============================================================================
# Usage: tb/unit/efov_math_units.sh [SEED] [BUILD_DIR], from the repository root.
# The clock gate cell model comes from the platform's standard-cell Verilog.

set -eu

SEED=${1:-1}
BUILD=${2:-build/math}
VECTORS=$BUILD/vectors-$SEED
CELLS=${ASAP7_CELL_VERILOG:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
RTL=rtl

python3 tb/unit/efov_math_ref.py "$VECTORS" "$SEED"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build() {
  top=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -Wno-PINCONNECTEMPTY -j 2 \
    --Mdir "$BUILD/obj_$top" --top-module "$top" "$@" > "$BUILD/$top.build.log" 2>&1 \
    || { echo "BUILD FAIL $top (see $BUILD/$top.build.log)"; exit 1; }
}

build efov_normalizer_tb tb/unit/efov_normalizer_tb.sv $RTL/efov_normalizer.sv \
  $RTL/efov_isqrt_stage.sv $RTL/efov_quotient_stage.sv $RTL/efov_clock_gate.sv "$CELLS"
build efov_cordic_tb tb/unit/efov_cordic_tb.sv $RTL/efov_cordic.sv
build efov_pose_tb tb/unit/efov_pose_tb.sv $RTL/efov_pose.sv $RTL/efov_decay_table.sv \
  $RTL/efov_cordic.sv $RTL/efov_seq_divider.sv $RTL/efov_clock_gate.sv "$CELLS"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

status=0
for top in efov_normalizer_tb efov_cordic_tb efov_pose_tb; do
  "$BUILD/obj_$top/V$top" +vectors="$VECTORS" > "$BUILD/$top.$SEED.log" 2>&1 || true
  if tail -n 20 "$BUILD/$top.$SEED.log" | grep -q '^BENCH PASS'; then
    echo "PASS $top seed $SEED"
  else
    echo "FAIL $top seed $SEED (see $BUILD/$top.$SEED.log)"
    status=1
  fi
done
exit $status
