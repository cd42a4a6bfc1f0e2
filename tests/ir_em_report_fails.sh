#!/bin/sh
# ----------------------------------------------------------------------------
# ir_em_report_fails.sh  Failing inputs for the IR and EM and grid reports
# ----------------------------------------------------------------------------
# Usage: tests/ir_em_report_fails.sh CONFIG ROUTED_DEF RUN...
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
config=${1:-$root/signoff/douala_peq.toml}
routed_def=${2:-$root/build/flow/eco.def}
if [ $# -gt 2 ]; then
  shift 2
  runs="$*"
else
  runs="$root/build/signoff/power_slow_1p08V_125C $root/build/signoff/power_typ_1p20V_25C $root/build/signoff/power_fast_1p32V_m40C"
fi
work=${IR_EM_WORK:-$root/build/signoff/ir_em_fails}
python=${PYTHON:-python3}
report="$python $root/scripts/ir_em_report.py"
grid="$python $root/scripts/grid_report.py"
failures=0

for folder in $runs; do
  for needed in report.json power/instances.tsv layout/final.def ir/VDD.current.csv ir/VDD.voltage.csv \
                ir/VSS.current.csv ir/VSS.voltage.csv; do
    if [ ! -s "$folder/$needed" ]; then
      echo "ir_em_report_fails: no $needed in $folder"
      exit 1
    fi
  done
done
if [ ! -s "$routed_def" ]; then
  echo "ir_em_report_fails: no routed DEF $routed_def"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

corner_of() {
  $python -c 'import json, re, sys
report = json.load(open(sys.argv[1] + "/report.json"))
total = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"][0]
print(re.search(r"corner (\S+)", total).group(1))' "$1"
}

# copy NAME FOLDER makes a run whose files can be changed, with the DEF linked
copy() {
  mkdir -p "$work/$1/ir" "$work/$1/power" "$work/$1/layout"
  cp "$2/report.json" "$work/$1/"
  cp "$2/power/instances.tsv" "$work/$1/power/"
  ln -s "$(cd "$2/layout" && pwd)/final.def" "$work/$1/layout/final.def"
  cp "$2"/ir/VDD.*.csv "$2"/ir/VSS.*.csv "$work/$1/ir/"
}

# Reference report of the runs as given
$report $runs --config "$config" --report "$work/given.rst" --summary "$work/given.json" > "$work/given.log" 2>&1
status=$?
if [ $status -gt 1 ] || [ ! -s "$work/given.json" ]; then
  echo "ir_em_report_fails: the runs as given gave exit $status and no summary"
  tail -3 "$work/given.log"
  exit 1
fi
bounding=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["bounding"]["current"])' "$work/given.json")

# One TopMetal2 segment of VDD at 1 A, in a run that does not bound the current
raised_corner=
others=
for folder in $runs; do
  corner=$(corner_of "$folder")
  if [ -z "$raised_corner" ] && [ "$corner" != "$bounding" ]; then
    raised_corner=$corner
    copy raised "$folder"
    awk -F, -v OFS=, '!done && $1 == "TopMetal2" && $4 == "TopMetal2" { $7 = "1.000e+00"; done = 1 } { print }' \
      "$folder/ir/VDD.current.csv" > "$work/raised/ir/VDD.current.csv"
  else
    others="$others $folder"
  fi
done
if [ -z "$raised_corner" ]; then
  echo "ir_em_report_fails: every run is at the bounding corner $bounding"
  exit 1
fi
$report "$work/raised" $others --config "$config" --report "$work/raised.rst" > "$work/raised.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "^VDD  TopMetal2 .*MISSED" "$work/raised.log" \
    || ! grep -q "^IR and EM report: FAIL (.*$raised_corner: VDD TopMetal2 at" "$work/raised.log"; then
  echo "ir_em_report_fails: the raised segment at $raised_corner gave exit $status without a TopMetal2 miss there"
  failures=$((failures + 1))
fi

# Current column missing from the VSS results of the first run
first=${runs%% *}
rest=${runs#"$first"}
copy column "$first"
cut -d, -f1-6 "$first/ir/VSS.current.csv" > "$work/column/ir/VSS.current.csv"
$report "$work/column" $rest --config "$config" --report "$work/column.rst" > "$work/column.log" 2>&1
status=$?
if [ $status -ne 2 ] || ! grep -q "no column Current" "$work/column.log"; then
  echo "ir_em_report_fails: the missing column gave exit $status"
  failures=$((failures + 1))
fi

# The run of the last corner left out
last=${runs##* }
kept=${runs%"$last"}
$report $kept --config "$config" --report "$work/missing.rst" > "$work/missing.log" 2>&1
status=$?
if [ $status -ne 2 ] || ! grep -q "no run at $(corner_of "$last")" "$work/missing.log"; then
  echo "ir_em_report_fails: the missing corner gave exit $status"
  failures=$((failures + 1))
fi

# The first run's layout with one line added, which makes it another layout
mkdir -p "$work/layout/layout"
cp -r "$first/report.json" "$first/power" "$first/ir" "$work/layout/"
{ cat "$first/layout/final.def"; echo "# another layout"; } > "$work/layout/layout/final.def"
$report "$work/layout" $rest --config "$config" --report "$work/layout.rst" > "$work/layout.log" 2>&1
status=$?
if [ $status -ne 2 ] || ! grep -q "the runs were made on different layouts" "$work/layout.log"; then
  echo "ir_em_report_fails: the run on another layout gave exit $status"
  failures=$((failures + 1))
fi

# VSS TopMetal1 straps taken out of the routed DEF
awk '
  /^SPECIALNETS/ { inside = 1 }
  /^END SPECIALNETS/ { inside = 0 }
  inside && /^ *- / { net = $2 }
  inside && net == "VSS" && $1 == "NEW" && $2 == "TopMetal1" && $6 == "STRIPE" && $7 == "(" && $11 == "(" && $NF != ";" {
    removed++; next
  }
  { print }
  END { if (removed == 0) exit 1 }
' "$routed_def" > "$work/no_tm1.def"
if [ $? -ne 0 ]; then
  echo "ir_em_report_fails: no VSS TopMetal1 strap found in $routed_def"
  failures=$((failures + 1))
else
  $grid --def "$work/no_tm1.def" --config "$config" --summary "$work/given.json" -o "$work/no_tm1.rst" \
    > "$work/no_tm1.log" 2>&1
  status=$?
  if [ $status -ne 1 ] || ! grep -q "missing: no VSS TopMetal1 stripe straps" "$work/no_tm1.log"; then
    echo "ir_em_report_fails: the grid without VSS TopMetal1 straps gave exit $status"
    failures=$((failures + 1))
  fi
fi

# One tap's current taken out of the summary
$python -c 'import json, sys
summary = json.load(open(sys.argv[1]))
rail = summary["figures"][summary["bounding"]["current"]]["rails"]["VSS"]
rail["taps"] = rail["taps"][1:]
json.dump(summary, open(sys.argv[2], "w"))' "$work/given.json" "$work/no_tap.json"
$grid --def "$routed_def" --config "$config" --summary "$work/no_tap.json" -o "$work/no_tap.rst" > "$work/no_tap.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "missing: VSS tap at .* has no current" "$work/no_tap.log"; then
  echo "ir_em_report_fails: the summary without a VSS tap current gave exit $status"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "ir_em_report_fails: a raised segment at $raised_corner, a missing column, a missing corner," \
  "another layout, a missing strap set and a tap without current fail"
