#!/bin/sh
# ----------------------------------------------------------------------------
# ir_em_report_fails.sh  Failing inputs for scripts/ir_em_report.py
# ----------------------------------------------------------------------------
# Usage: tests/ir_em_report_fails.sh SIGNOFF_FOLDER CONFIG
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:-$root/build/power/signoff}
config=${2:-$root/build/power/route.toml}
work=$root/build/power/ir_em_fails
python=${PYTHON:-python3}
report="$python $root/scripts/ir_em_report.py"
failures=0

for needed in report.json power/instances.tsv layout/final.def ir/VDD.current.csv ir/VDD.voltage.csv \
              ir/VSS.current.csv ir/VSS.voltage.csv; do
  if [ ! -s "$folder/$needed" ]; then
    echo "ir_em_report_fails: no $needed in $folder"
    exit 1
  fi
done

copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/ir" "$work/$1/power" "$work/$1/layout"
  cp "$folder/report.json" "$work/$1/"
  cp "$folder/power/instances.tsv" "$work/$1/power/"
  ln -s "$(cd "$folder/layout" && pwd)/final.def" "$work/$1/layout/final.def"
  cp "$folder"/ir/VDD.*.csv "$folder"/ir/VSS.*.csv "$work/$1/ir/"
}

# One TopMetal2 segment of VDD at 1 A, far over its limit
copy raised
awk -F, -v OFS=, '!done && $1 == "TopMetal2" && $4 == "TopMetal2" { $7 = "1.000e+00"; done = 1 } { print }' \
  "$folder/ir/VDD.current.csv" > "$work/raised/ir/VDD.current.csv"
$report "$work/raised" --config "$config" > "$work/raised.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "^VDD  TopMetal2 .*MISSED" "$work/raised.log"; then
  echo "ir_em_report_fails: the raised segment gave exit $status without a TopMetal2 miss"
  failures=$((failures + 1))
fi

# Current column missing from the VSS results
copy column
cut -d, -f1-6 "$folder/ir/VSS.current.csv" > "$work/column/ir/VSS.current.csv"
$report "$work/column" --config "$config" > "$work/column.log" 2>&1
status=$?
if [ $status -ne 2 ] || ! grep -q "no column Current" "$work/column.log"; then
  echo "ir_em_report_fails: the missing column gave exit $status"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "ir_em_report_fails: the raised segment and the missing column fail"
