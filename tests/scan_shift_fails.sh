#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_fails.sh  Scan shift check on broken chains
# ----------------------------------------------------------------------------
# Usage: tests/scan_shift_fails.sh NETLIST CHAINS
#
# Each case breaks one chain in a copy of the netlist or of the chain list
# under build/scan/fails and expects scripts/scan_shift.py to fail with its
# own message. Exits 0 only when every case fails as expected.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
chains=${2:?chain list}
: "${SCAN_SIM:?the make include sets the simulator command}"
work=${BUILD_DIR:-build}/scan/fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# Reconnects the scan input of one flop in a copy of the netlist
rewire() {
  local case=$1 chain=$2 position=$3 source=$4
  mkdir -p "$work/$case"
  python3 - "$netlist" "$chains" "$work/$case/route.v" "$chain" "$position" "$source" <<'PYTHON'
import re
import sys

netlist, chain_file, copy, chain, position, source = sys.argv[1:]
members = {}
for line in open(chain_file):
    fields = line.split()
    if len(fields) == 4 and fields[0] == chain:
        members[int(fields[2])] = fields[3]

text = open(netlist).read()

def instance(name):
    pattern = r"(sg13g2_sdf\w+\s+(?:\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\()(.*?)(\);)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"no scan flop {name} in {netlist}")
    return match

target = instance(members[int(position)])
if source == "0":
    driver = "1'b0"
else:
    launch = instance(members[int(position) - int(source)])
    driver = re.search(r"\.Q\((\\\S+ |[^\s)]+)\s*\)", launch.group(2)).group(1)
pins, count = re.subn(r"\.SCD\((\\\S+ |[^\s)]+)\s*\)", lambda _: f".SCD({driver})", target.group(2))
if count != 1:
    sys.exit(f"no SCD pin on {members[int(position)]}")
open(copy, "w").write(text[:target.start(2)] + pins + text[target.end(2):])
print(f"chain {chain} position {position}: SCD now {driver.strip()}")
PYTHON
}

# Runs the check and expects it to fail with the given message
expect_failure() {
  local case=$1 message=$2 case_netlist=$3 case_chains=$4
  python3 scripts/scan_shift.py "$case_netlist" "$case_chains" "$work/$case" > "$work/$case.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/$case.log" && grep -q "^SCAN SHIFT FAIL" "$work/$case.log"; then
    echo "caught   $case: $(grep -m1 "$message" "$work/$case.log")"
  else
    echo "MISSED   $case: exit $status, no '$message'"
    failures=$((failures + 1))
  fi
}

# Chain 3 one flop shorter
rewire short 3 600 2 || exit 1
expect_failure short "chain 3 carries scan_in to scan_out in $(( $(awk '$1 == 3' "$chains" | wc -l) - 1 )) shifts" \
  "$work/short/route.v" "$chains"

# Scan input of a chain 5 flop tied low
rewire tied 5 300 0 || exit 1
expect_failure tied "chain 5: scan_out does not follow scan_in at any length" "$work/tied/route.v" "$chains"

# Chain 7 listed on the core clock
mkdir -p "$work/clock"
awk '$1 == 7 { $2 = "clk" } { print }' "$chains" > "$work/clock/scan_chains.txt"
expect_failure clock "chain 7 .*FAIL" "$netlist" "$work/clock/scan_chains.txt"

# Chain list without the last flop of chain 6
mkdir -p "$work/length"
length=$(awk '$1 == 6' "$chains" | wc -l)
awk -v last=$((length - 1)) '!($1 == 6 && $3 == last)' "$chains" > "$work/length/scan_chains.txt"
expect_failure length "chain 6 carries scan_in to scan_out in $length shifts, listed length $((length - 1))" \
  "$netlist" "$work/length/scan_chains.txt"

# Chain list with a gap in chain 6
mkdir -p "$work/gap"
awk '!($1 == 6 && $3 == 400)' "$chains" > "$work/gap/scan_chains.txt"
expect_failure gap "chain 6 position 401, expected 400" "$netlist" "$work/gap/scan_chains.txt"

if [ $failures -ne 0 ]; then
  echo "scan shift check: $failures broken inputs passed"
  exit 1
fi
echo "scan shift check: 5 of 5 broken inputs caught"
