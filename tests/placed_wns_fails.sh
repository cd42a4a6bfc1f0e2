#!/bin/sh
# ----------------------------------------------------------------------------
# placed_wns_fails.sh  Failing inputs for scripts/check_placed_wns.sh
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

printf 'setup_wns_ns -0.500\n' > "$work/missed.txt"
printf 'setup_tns_ns -1.000\n' > "$work/no_wns.txt"
: > "$work/empty.txt"
printf 'setup_wns_ns -0.100\n' > "$work/met.txt"

for name in missed no_wns empty absent; do
  if sh "$root/scripts/check_placed_wns.sh" "$work/$name.txt" -0.41 > /dev/null; then
    echo "check_placed_wns.sh passed the bad input $name"
    failures=$((failures + 1))
  fi
done
if ! sh "$root/scripts/check_placed_wns.sh" "$work/met.txt" -0.41 > /dev/null; then
  echo "check_placed_wns.sh failed a met target"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "check_placed_wns.sh: 5 of 5 cases behave"
