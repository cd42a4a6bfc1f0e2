#!/bin/sh
# ----------------------------------------------------------------------------
# listed.sh  Run an own check, allowing a miss listed as open
# ----------------------------------------------------------------------------
# Usage: scripts/listed.sh KEY COMMAND [ARG ...]
#
# A failing check passes only while signoff/pending lists KEY as an open
# item, and a listed check that passes fails, so that the row is removed.

set -u
key=$1
shift
pending=signoff/pending

listed=0
if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
  listed=1
fi

"$@"
status=$?

if [ $status -eq 0 ] && [ $listed -eq 1 ]; then
  echo "$key: passes, but signoff/pending still lists it: remove the row"
  exit 1
fi
if [ $status -ne 0 ] && [ $listed -eq 1 ]; then
  echo "$key: OPEN (exit $status), listed in signoff/pending: $(grep "^$key[[:space:]]" "$pending" | head -1)"
  exit 0
fi
if [ $status -ne 0 ]; then
  echo "$key: FAILED (exit $status) and not listed in signoff/pending"
fi
exit $status
