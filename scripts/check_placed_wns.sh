#!/bin/sh
# ----------------------------------------------------------------------------
# check_placed_wns.sh  Placed setup WNS against the placement target
# ----------------------------------------------------------------------------
# Usage: scripts/check_placed_wns.sh TIMING_SUMMARY LIMIT_NS
set -u
summary=$1
limit=$2

if [ ! -s "$summary" ]; then
  echo "placed WNS: no timing summary $summary"
  exit 1
fi
wns=$(awk '$1 == "setup_wns_ns" { print $2 }' "$summary")
if [ -z "$wns" ]; then
  echo "placed WNS: no setup_wns_ns line in $summary"
  exit 1
fi
if awk -v wns="$wns" -v limit="$limit" 'BEGIN { exit !(wns >= limit) }'; then
  echo "placed WNS: $wns ns, target $limit ns: met"
  exit 0
fi
echo "placed WNS: $wns ns, target $limit ns: missed"
exit 1
