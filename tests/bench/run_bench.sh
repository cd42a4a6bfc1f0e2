#!/bin/sh
# ----------------------------------------------------------------------------
# run_bench.sh  Build the top-level testbench and run its runs
# ----------------------------------------------------------------------------
# Usage: tests/bench/run_bench.sh [RUN ...]

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/bench}
RUNS=${*:-"workload post_rate lanes registers tags store_access backpressure bist resets busy ready_room"}
PERIOD_NS=${PERIOD_NS:-8.138}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$OUT"
cd "$ROOT"

RTL=$(sed -e 's/#.*//' -e '/^ *+incdir/d' rtl/files.f | grep .)
MODELS="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v
        $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

# Build
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$OUT/kit_models.vlt"
verilator --binary --timing -j 3 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -I"$ROOT/rtl" "$OUT/kit_models.vlt" \
  --Mdir "$OUT/obj_dir" -o douala_peq_tb --top-module douala_peq_tb \
  $MODELS $RTL tb/douala_peq_tb.sv tb/peq_x_checks.sv > "$OUT/build.log" 2>&1 || {
  grep -E '^%Error' "$OUT/build.log" | head -20
  exit 1
}

# Runs
status=0
total_start=$(date +%s.%N)
for run in $RUNS; do
  start=$(date +%s.%N)
  "$OUT/obj_dir/douala_peq_tb" +test="$run" +period_ns="$PERIOD_NS" > "$OUT/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$OUT/$run.log" | grep . | tail -1)
  printf '%-13s %6.2f s  %s\n' "$run" "$seconds" "$verdict"
  grep '^FIGURE' "$OUT/$run.log" || true
  if [ "$verdict" != "BENCH PASS" ]; then
    grep 'BENCH FAIL' "$OUT/$run.log" | head -3
    status=1
  fi
done
printf 'all runs      %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
