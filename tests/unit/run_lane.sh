#!/bin/sh
# ----------------------------------------------------------------------------
# run_lane.sh  Lint, build and run the lane test
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_lane.sh [STREAM_SEEDS] [BURSTS]

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/lane
SEEDS=${1:-"1 2 3 4"}
BURSTS=${2:-200}
PYTHON=${PYTHON:-python3}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$OUT"

RTL="$ROOT/rtl/peq_clock_gate.sv $ROOT/rtl/peq_lane_filter.sv $ROOT/rtl/peq_slicer.sv $ROOT/rtl/peq_tap_ring.sv $ROOT/rtl/peq_lane.sv"
MODELS="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

# Lint
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$OUT/kit_models.vlt"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timing "$OUT/kit_models.vlt" $MODELS $RTL --top-module peq_lane

# Build
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "$OUT/kit_models.vlt" \
  --Mdir "$OUT/obj_dir" -o tb_peq_lane --top-module tb_peq_lane \
  $MODELS $RTL "$ROOT/tests/unit/tb_peq_lane.sv" > "$OUT/build.log"

# Runs
status=0
run() {
  name=$1
  shift
  "$PYTHON" "$ROOT/tests/unit/lane_cases.py" --out "$OUT/$name.txt" "$@"
  if "$OUT/obj_dir/tb_peq_lane" +cases="$OUT/$name.txt" $PLUSARGS +verilator+rand+reset+2 +verilator+seed+7 > "$OUT/$name.log" 2>&1; then
    grep "^RESULT" "$OUT/$name.log"
  else
    grep "^RESULT\|Error\|%Error\|FAIL" "$OUT/$name.log" | head -8
    status=1
  fi
}

for seed in $SEEDS; do
  PLUSARGS=""
  run "stream_$seed" --seed "$seed" --bursts "$BURSTS" --mode stream
done

PLUSARGS=""
run ties --seed 201 --bursts 12 --mode ties

PLUSARGS="+rate"
run rate --seed 101 --bursts 60 --mode rate

exit $status
