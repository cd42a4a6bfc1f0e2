#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# abstract_route.sh  Chip route trial against the block's abstracts
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

committed=${COMMITTED_ABSTRACT:-views/douala_peq.lef}
work=build/toproute
threads=${ROUTE_THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
failures=0

# Routes one case and leaves its summary in its own folder
route() {
  local name=$1 abstract=$2 start
  mkdir -p "$work/$name"
  start=$(date +%s)
  ROUTE_ABSTRACT=$abstract ROUTE_DIR=$work/$name \
    openroad -threads "$threads" -no_splash -exit tests/abstract_route.tcl > "$work/$name/route.log" 2>&1
  route_status=$?
  route_seconds=$(( $(date +%s) - start ))
  route_result=$(grep -m1 '^Result' "$work/$name/route_summary.txt" 2>/dev/null | sed -E 's/^Result +//')
}

# Expects the case to route clean
expect_clean() {
  local name=$1 abstract=$2
  if [ ! -f "$abstract" ]; then
    echo "FAILED   $name: no abstract $abstract"
    failures=$((failures + 1))
    return
  fi
  route "$name" "$abstract"
  if [ $route_status -eq 0 ] && [ "$route_result" = clean ]; then
    echo "passed   $name: clean in ${route_seconds} s ($abstract)"
  else
    echo "FAILED   $name: exit $route_status, ${route_result:-no summary, see $work/$name/route.log}"
    failures=$((failures + 1))
  fi
}

# Expects the router to fail on the case, and the summary to say why
expect_failure() {
  local name=$1 abstract=$2
  if [ ! -f "$abstract" ]; then
    echo "MISSED   $name: no abstract $abstract"
    failures=$((failures + 1))
    return
  fi
  route "$name" "$abstract"
  if [ $route_status -ne 0 ] && [[ $route_result == failed:* ]]; then
    echo "stopped  $name in ${route_seconds} s: $route_result"
  else
    echo "MISSED   $name: exit $route_status, ${route_result:-no summary, see $work/$name/route.log}"
    failures=$((failures + 1))
  fi
}

# Committed abstract with the notch closed on Metal1 to Metal5, as the
# abstracts before release 1.0 had it
closed=$work/douala_peq_closed_notch.lef
awk '
  { print }
  /^  OBS$/ {
    for (metal = 1; metal <= 5; metal++) {
      print "    LAYER Metal" metal " ;"
      print "      RECT  2030.4 1005.48 3045.6 2010.96 ;"
    }
  }
' "$committed" > "$closed"

expect_clean   committed    "$committed"
expect_failure closed_notch "$closed"

if [ $failures -ne 0 ]; then
  echo "Abstract route: $failures of 2 cases went wrong"
  exit 1
fi
echo "Abstract route: the committed abstract routes clean, the one with the notch closed fails"
