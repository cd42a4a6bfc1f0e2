#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_fails.sh  Hand-off view checks stop on broken views
# ----------------------------------------------------------------------------
# Each case links the written views into a folder under build/, breaks one of
# them, runs the checks of flow/views.tcl alone on that folder and expects
# them to stop with their own message.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
views_dir=$(realpath "${VIEWS_DIR:-build/views}")
layout=${LAYOUT:?the make include sets the layout command}
corner=slow_1p08V_125C
work=build/views/fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# Links the written views into a folder of the case
views_of() {
  mkdir -p "$work/$1"
  ln -s "$views_dir"/douala_peq* "$work/$1/"
  rm "$work/$1/$2"
}

# Runs the checks of one session and expects them to stop with the given message
expect_stop() {
  local name=$1 session=$2 message=$3
  IN_DB=${FINAL_DB:-$flow_dir/eco.odb} VIEWS_DIR=$work/$name VIEW_CORNER=$session VIEWS_CHECK_ONLY=1 \
    $layout flow/views.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/$name.log"; then
    echo "stopped  $name: $(grep -m1 "$message" "$work/$name.log")"
  else
    echo "MISSED   $name: exit $status, no \"$message\""
    failures=$((failures + 1))
  fi
}

# Written views pass
for session in "" $corner; do
  if IN_DB=${FINAL_DB:-$flow_dir/eco.odb} VIEWS_DIR=$views_dir VIEW_CORNER=$session VIEWS_CHECK_ONLY=1 \
       $layout flow/views.tcl > "$work/written$session.log" 2>&1; then
    echo "passed   written views${session:+ of $session}"
  else
    echo "FAILED   written views${session:+ of $session}: $(grep -m1 "Error" "$work/written$session.log")"
    failures=$((failures + 1))
  fi
done

# Abstract without one port
views_of lef_port douala_peq.lef
sed 's/^  PIN sym_valid$/  PIN sym_valid_lost/' "$views_dir/douala_peq.lef" > "$work/lef_port/douala_peq.lef"
expect_stop lef_port "" "lacks 1 ports as PIN, first sym_valid"

# Netlist with a fill cell left in
views_of netlist_fill douala_peq.v
sed 's/^endmodule$/ sg13g2_fill_1 FILLER_LEFT ();\nendmodule/' "$views_dir/douala_peq.v" > "$work/netlist_fill/douala_peq.v"
expect_stop netlist_fill "" "still holds sg13g2_fill_1"

# Empty constraints of one mode
views_of sdc_empty douala_peq_shift.sdc
: > "$work/sdc_empty/douala_peq_shift.sdc"
expect_stop sdc_empty "" "douala_peq_shift.sdc is missing or empty"

# Timing model without one port
views_of liberty_port douala_peq_$corner.lib
sed 's/pin("coef_ready")/pin("coef_ready_lost")/' "$views_dir/douala_peq_$corner.lib" > "$work/liberty_port/douala_peq_$corner.lib"
expect_stop liberty_port $corner "lacks 1 ports as pin or bus, first coef_ready"

# Parasitics with the header alone
views_of spef_header douala_peq_$corner.spef
sed '/^\*D_NET/,$d' "$views_dir/douala_peq_$corner.spef" > "$work/spef_header/douala_peq_$corner.spef"
expect_stop spef_header $corner "has no \*D_NET"

rm -rf "$work"
exit $((failures > 0))
