#!/bin/sh
# ----------------------------------------------------------------------------
# tm2_spacing_fails.sh  Failing inputs for scripts/check_tm2_spacing.py
# ----------------------------------------------------------------------------
# Usage: tests/tm2_spacing_fails.sh [ROUTED_DEF]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
source_def=${1:-$root/build/flow/eco.def}
work=$root/${BUILD_DIR:-build}/power/tm2_spacing_fails
python=${PYTHON:-python3}
check="$python $root/scripts/check_tm2_spacing.py"
failures=0
mkdir -p "$work"

if [ ! -s "$source_def" ]; then
  echo "tm2_spacing_fails: no routed DEF $source_def"
  exit 1
fi

# Bad input is built from the first horizontal TopMetal2 strap of VSS that
# has a strap of another net 20 um above its centre.
strap=$(awk '
  /^SPECIALNETS/ { inside = 1 }
  /^END SPECIALNETS/ { inside = 0 }
  inside && /^ *- / { net = $2 }
  inside && $1 == "NEW" && $2 == "TopMetal2" && $6 == "STRIPE" && $9 == $13 {
    count++; y[count] = $9; owner[count] = net; number[count] = NR
  }
  END {
    for (index_a = 1; index_a <= count; index_a++) {
      if (owner[index_a] != "VSS") continue
      for (index_b = 1; index_b <= count; index_b++)
        if (owner[index_b] != "VSS" && y[index_b] == y[index_a] + 20000) {
          print number[index_a], y[index_a]
          exit
        }
    }
  }' "$source_def")
line=$(echo "$strap" | awk '{ print $1 }')
centre=$(echo "$strap" | awk '{ print $2 }')
if [ -z "$line" ]; then
  echo "tm2_spacing_fails: no VSS strap 20 um below another strap in $source_def"
  exit 1
fi

# Clean copy
if ! $check "$source_def" > "$work/clean.log"; then
  echo "tm2_spacing_fails: the clean DEF does not pass, see $work/clean.log"
  failures=$((failures + 1))
fi

# Strap moved 7 um up, 3 um from its neighbour
moved=$((centre + 7000))
awk -v line="$line" -v old="$centre" -v new="$moved" \
  'NR == line { gsub(" " old " ", " " new " ") } { print }' "$source_def" > "$work/moved.def"
$check "$work/moved.def" > "$work/moved.log"
status=$?
if [ $status -ne 1 ] || ! grep -q "^violation: 3.00 um" "$work/moved.log"; then
  echo "tm2_spacing_fails: the moved strap gave exit $status without a 3 um violation"
  failures=$((failures + 1))
fi

# Wide rectangle inserted between two straps
low=$((centre + 6000))
high=$((centre + 12000))
awk -v low="$low" -v high="$high" '
  /^SPECIALNETS/ { inside = 1 }
  { print }
  inside && /^ *- VSS / {
    print "      + RECT TopMetal2 ( 100000 " low " ) ( 300000 " high " )"
    inside = 0
  }' "$source_def" > "$work/inserted.def"
$check "$work/inserted.def" > "$work/inserted.log"
status=$?
if [ $status -ne 1 ] || ! grep -q "^violation:" "$work/inserted.log"; then
  echo "tm2_spacing_fails: the inserted rectangle gave exit $status without a violation"
  failures=$((failures + 1))
fi

# TopMetal2 statement that can't be parsed
awk '
  /^SPECIALNETS/ { inside = 1 }
  { print }
  inside && /^ *- VSS / {
    print "      + RECT TopMetal2 ( 100000 ) ( 300000 200000 )"
    inside = 0
  }' "$source_def" > "$work/unparsed.def"
$check "$work/unparsed.def" > "$work/unparsed.log"
status=$?
if [ $status -ne 2 ]; then
  echo "tm2_spacing_fails: the unparsable statement gave exit $status, not 2"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "tm2_spacing_fails: clean DEF passes, moved strap, inserted rectangle and unparsable statement fail"
