#!/bin/sh
# ----------------------------------------------------------------------------
# run_ctrl.sh  Build and run the register port and capture tests
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_ctrl.sh [SEEDS]

set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/ctrl}
SEEDS=${1:-"1 2 3 4"}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$OUT"

MODELS="-DFUNCTIONAL $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v
  $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$OUT/kit_models.vlt"
FLAGS="--binary --timing -j 2 -Wno-SPECIFYIGN -Wno-fatal -Wno-lint -Wno-style $OUT/kit_models.vlt"

# Register port
verilator $FLAGS --Mdir "$OUT/regs_obj" --top-module peq_regs_tb $MODELS \
  "$ROOT/rtl/peq_sync.sv" "$ROOT/rtl/peq_reset_sync.sv" "$ROOT/rtl/peq_clock_gate.sv" \
  "$ROOT/rtl/peq_regs.sv" "$ROOT/tests/unit/peq_regs_tb.sv" > "$OUT/regs_build.log"

# Capture
verilator $FLAGS --Mdir "$OUT/capture_obj" --top-module peq_capture_tb $MODELS \
  "$ROOT/rtl/peq_sram_2p256x32.sv" "$ROOT/rtl/peq_capture_round.sv" \
  "$ROOT/rtl/peq_capture.sv" "$ROOT/tests/unit/peq_capture_tb.sv" "$ROOT/tb/peq_x_checks.sv" \
  > "$OUT/capture_build.log"

# Runs from a random start state
status=0
for seed in $SEEDS; do
  for test in regs capture; do
    log=$OUT/${test}_seed$seed.log
    timeout 600 "$OUT/${test}_obj/Vpeq_${test}_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
    if grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
      echo "PASS $test seed $seed"
    else
      echo "FAIL $test seed $seed, see $log"
      status=1
    fi
  done
done
exit $status
