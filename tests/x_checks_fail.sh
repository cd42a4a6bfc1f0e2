#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# x_checks_fail.sh  Array checks on RTL with reads past the end
# ----------------------------------------------------------------------------
# Usage: tests/x_checks_fail.sh
#
# Each case copies one RTL module under build/verif/x_checks_fails with an
# index pushed past its array's end, runs one test of the top-level testbench
# on it and expects the run to fail with that read's message. Exits 0 only
# when every case fails so.
set -uo pipefail
cd "$(dirname "$0")/.."

: "${X_CHECK_SIM:?the make include sets the simulator command}"
: "${RTL_FILES:?the Makefile sets the RTL files}"
work=${BUILD_DIR:-build}/verif/x_checks_fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# push_past CASE FILE TEST TEXT REPLACEMENT READ
push_past() {
  local case=$1 file=$2 test=$3 text=$4 replacement=$5 read=$6
  local copy=$work/$case/$(basename "$file")
  mkdir -p "$work/$case"
  TEXT=$text REPLACEMENT=$replacement perl -pe 's/\Q$ENV{TEXT}\E/$ENV{REPLACEMENT}/' "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    echo "x_checks_fail: $case: '$text' not found in $file"
    failures=$((failures + 1))
    return
  fi

  local rtl= source
  for source in $RTL_FILES; do
    if [ "$source" = "$file" ]; then
      rtl="$rtl $copy"
    else
      rtl="$rtl $source"
    fi
  done

  local log=$work/$case/sim.log
  X_CHECK_RTL=$rtl X_CHECK_TEST=$test X_CHECK_LOG=$log sh -c "$X_CHECK_SIM" > /dev/null 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "x_checks_fail: $case: the test passed"
    failures=$((failures + 1))
  elif ! grep -qF "read past the end: $read at index" "$log"; then
    echo "x_checks_fail: $case: the test failed without the message for $read"
    grep -m 3 "Error\|ERROR\|BENCH FAIL" "$log"
    failures=$((failures + 1))
  else
    echo "x_checks_fail: $case: $(grep -m 1 -F "read past the end: $read at index" "$log" | sed 's/.*read past/read past/')"
  fi
}

# Capture lanes
push_past chosen_lane rtl/peq_capture.sv post_rate \
  "chosen_lane   = '0;" "chosen_lane   = '1;" \
  "peq_capture room_one[chosen_lane]"
push_past burst_lane rtl/peq_capture.sv post_rate \
  "burst_lane_next = chosen_lane;" "burst_lane_next = ~chosen_lane;" \
  "peq_capture room_two[burst_lane_next]"

# Granted lane
push_past grant_lane rtl/peq_sequencer.sv post_rate \
  "grant_lane_q  <= queue_q[0];" "grant_lane_q  <= ~queue_q[0];" \
  "peq_sequencer tap_data[grant_lane_q]"

# Post-processor words
push_past set_word rtl/peq_post.sv post_rate \
  "issue_j     = main_q;" "issue_j     = main_q + 5'd20;" \
  "peq_post set_word_q[issue_j]"
push_past scale_word rtl/peq_post.sv post_rate \
  "issue_k     = k_q;" "issue_k     = k_q + 5'd8;" \
  "peq_post result_q_re[issue_k]"
push_past pair_word rtl/peq_post.sv post_rate \
  "(state_q == STATE_SEND) ? beat_q : write_bank_q;" "(state_q == STATE_SEND) ? beat_q + 4'd4 : write_bank_q;" \
  "peq_post result_q_re[2 * pair_index + 1]"

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "x_checks_fail: every read pushed past its array's end is caught"
