#!/bin/bash
# ----------------------------------------------------------------------------
# run_post_store.sh  Build and run the post-processor and store test
# ----------------------------------------------------------------------------

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/post/unit}
SEED=${SEED:-1}
THREADS=${THREADS:-2}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$OUT"

# Cases from the reference model
python3 "$ROOT/tests/unit/post_cases.py" "$OUT/cases.txt" --seed "$SEED"

# Simulator build, with the kit's cell and SRAM models
verilator --binary --timing -j "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL -I"$ROOT/rtl" \
  --top-module tb_post_store -Mdir "$OUT/obj" \
  "$ROOT/tests/unit/tb_post_store.sv" \
  "$ROOT/tb/peq_x_checks.sv" \
  "$ROOT/rtl/peq_post.sv" \
  "$ROOT/rtl/peq_post_mac.sv" \
  "$ROOT/rtl/peq_post_divider.sv" \
  "$ROOT/rtl/peq_tap_store.sv" \
  "$ROOT/rtl/peq_store_channel.sv" \
  "$ROOT/rtl/peq_sram_1p512x64.sv" \
  "$ROOT/rtl/peq_clock_gate.sv" \
  -v "$CELLS/sg13g2_udp.v" \
  -v "$CELLS/sg13g2_stdcell.v" \
  -v "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  > "$OUT/build.log" 2>&1 || { tail -40 "$OUT/build.log"; exit 1; }

# Run
"$OUT/obj/Vtb_post_store" +cases="$OUT/cases.txt" | tee "$OUT/run.log"
grep -q "^TEST PASS" "$OUT/run.log"
