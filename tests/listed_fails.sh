#!/bin/sh
# ----------------------------------------------------------------------------
# listed_fails.sh  Failing inputs for scripts/listed.sh
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/signoff"
cd "$work"
failures=0

# Unlisted miss
: > signoff/pending
if sh "$root/scripts/listed.sh" sample false > /dev/null; then
  echo "listed.sh let an unlisted miss pass"
  failures=$((failures + 1))
fi

# Listed check that passes
echo "sample  open item" > signoff/pending
if sh "$root/scripts/listed.sh" sample true > /dev/null; then
  echo "listed.sh kept a row under which nothing fails"
  failures=$((failures + 1))
fi

# Listed miss
if ! sh "$root/scripts/listed.sh" sample false > /dev/null; then
  echo "listed.sh failed a listed miss"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "listed.sh: 3 of 3 cases behave"
