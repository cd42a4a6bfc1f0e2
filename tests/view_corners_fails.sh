#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# view_corners_fails.sh  Corner order check on broken timing models
# ----------------------------------------------------------------------------
# The committed models must pass. A fast model that took the slow corner's
# delays, one whose single clock-to-output arc is slow, and one cut short
# must fail, the last as unreadable.
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-douala_peq}
python=${PYTHON:-python3}
work=${BUILD_DIR:-build}/view_corners_fails
fast=views/${design}_fast_1p32V_m40C.lib
typical=views/${design}_typ_1p20V_25C.lib
slow=views/${design}_slow_1p08V_125C.lib
rm -rf "$work"
mkdir -p "$work"
failures=0

expect_status() {
  local name=$1 expected=$2 model=$3
  $python scripts/check_view_corners.py --fast "$model" --typ "$typical" --slow "$slow" > "$work/out.txt" 2>&1
  local status=$?
  if [ $status -eq "$expected" ]; then
    echo "exit $status   $name: $(tail -1 "$work/out.txt")"
  else
    echo "MISSED   $name: exit $status instead of $expected"
    sed 's/^/    /' "$work/out.txt"
    failures=$((failures + 1))
  fi
}

expect_status "committed models" 0 "$fast"
expect_status "slow delays in the fast model" 1 "$slow"

# First rising_edge arc's clock-to-output tripled
awk '/timing_type : rising_edge;/ && !done { arc = 1 }
     arc && /values\(/ { scale = 1 }
     scale { line = $0; out = "";
             while (match(line, /[0-9]+\.[0-9]+/)) {
               out = out substr(line, 1, RSTART - 1) sprintf("%.5f", 3 * substr(line, RSTART, RLENGTH));
               line = substr(line, RSTART + RLENGTH) }
             $0 = out line }
     scale && /\);/ { scale = 0; arc = 0; done = 1 }
     { print }' "$fast" > "$work/slow_arc.lib"
if cmp -s "$fast" "$work/slow_arc.lib"; then
  echo "MISSED   one slow arc: no rising_edge arc was found to change"
  failures=$((failures + 1))
else
  expect_status "one slow clock-to-output arc" 1 "$work/slow_arc.lib"
fi

head -n $(( $(wc -l < "$fast") / 2 )) "$fast" > "$work/cut.lib"
expect_status "model cut short" 2 "$work/cut.lib"

if [ $failures -ne 0 ]; then
  echo "view_corners_fails: $failures cases missed"
  exit 1
fi
echo "view_corners_fails: slow delays, one slow arc and a cut model are caught"
