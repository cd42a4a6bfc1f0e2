#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gds_fails.sh  GDS merge stops on broken inputs
# ----------------------------------------------------------------------------
# Each case breaks one input of the merge in a copy under build/ and expects
# the merge to stop with its own message.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
python=${PYTHON:-python3}
platform=$FLOW_HOME/platforms/ihp-sg13g2
routed=${ROUTED_DEF:-$flow_dir/eco.def}
work=${BUILD_DIR:-build}/gds/fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# Runs the merge and expects it to stop with the given message
expect_stop() {
  local name=$1 message=$2
  shift 2
  "$python" flow/gds.py "$@" "$work/$name.gds" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/$name.log"; then
    echo "stopped  $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "MISSED   $name: exit $status, no \"$message\""
    failures=$((failures + 1))
  fi
}

# Routed DEF as written
if "$python" flow/gds.py "$routed" "$work/routed.gds" > "$work/routed.log" 2>&1; then
  echo "passed   routed: $(grep -m1 "GDS merge:" "$work/routed.log")"
else
  echo "FAILED   routed: $(grep -m1 "GDS merge:" "$work/routed.log")"
  failures=$((failures + 1))
fi

# SRAM layouts left out
expect_stop no_sram_layout "has no GDS cell" "$routed" --layout "$platform/gds/sg13g2_stdcell.gds"

# One via of the wiring renamed to one that no LEF defines
sed '0,/ Via1_XY/s// Via1_Unknown/' "$routed" > "$work/unknown_via.def"
expect_stop unknown_via "via Via1_Unknown of the DEF's wiring is missing" "$work/unknown_via.def"

# Outline alone, with no instance or wire
sed -n '1,/^DIEAREA/p' "$routed" > "$work/outline.def"
echo "END DESIGN" >> "$work/outline.def"
expect_stop outline_only "is empty" "$work/outline.def"

# One pin without its shape, and so without a label
sed '/^    - sym_valid + NET sym_valid /,/FIXED\|PLACED/{/+ LAYER/d}' "$routed" > "$work/bare_pin.def"
expect_stop bare_pin "pin sym_valid has no label" "$work/bare_pin.def"

# Pin shapes left off the metal drawing layers
sed 's/NET,SPNET,PIN,LEFPIN,VIA/NET,SPNET,VIA/' "$platform/sg13g2.map" > "$work/pins_apart.map"
expect_stop pins_apart "lack metal" "$routed" --map "$work/pins_apart.map"

rm -rf "$work"
exit $((failures > 0))
