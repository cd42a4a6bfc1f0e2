#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# l_utilization_fails.sh  Utilization check on a missed window and bad DEFs
# ----------------------------------------------------------------------------
# The check runs on the routed DEF as given, where it must pass, then with a
# window that the design misses, and on copies of the DEF whose COMPONENTS
# section is cut short. A missed window must exit 1 and a DEF that can't be
# read must exit 2.
set -uo pipefail
cd "$(dirname "$0")/.."

def=${1:-build/flow/eco.def}
python=${PYTHON:-python3}
work=${BUILD_DIR:-build}/clocks/utilization_fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# Expects the given exit status from the check
expect_status() {
  local name=$1 expected=$2
  shift 2
  $python scripts/l_utilization.py "$@" > "$work/out.txt" 2>&1
  local status=$?
  if [ $status -eq "$expected" ]; then
    echo "exit $status   $name: $(tail -1 "$work/out.txt")"
  else
    echo "MISSED   $name: exit $status instead of $expected"
    sed 's/^/    /' "$work/out.txt"
    failures=$((failures + 1))
  fi
}

expect_status "routed DEF" 0 --def "$def"
expect_status "window above the design" 1 --def "$def" --min 60 --max 70

# COMPONENTS section stopped halfway, with and without its END line
start=$(grep -n -m1 '^COMPONENTS ' "$def" | cut -d: -f1)
end=$(grep -n -m1 '^END COMPONENTS' "$def" | cut -d: -f1)
half=$(( (start + end) / 2 ))
head -n "$half" "$def" > "$work/ended.def"
tail -n "+$end" "$def" >> "$work/ended.def"
head -n "$half" "$def" > "$work/open.def"
expect_status "components cut short" 2 --def "$work/ended.def"
expect_status "file ends in components" 2 --def "$work/open.def"
rm -f "$work/ended.def" "$work/open.def"

echo "l_utilization_fails: $((4 - failures)) of 4 cases behave"
exit $((failures > 0))
