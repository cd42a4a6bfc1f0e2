#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flow_checks_fail.sh  Flow stops on broken constraints, macros and supplies
# ----------------------------------------------------------------------------
# Each case breaks one thing in a copy of the stitched database or in a copy
# of the flow constraints, runs the detailed placement stage on it, and
# expects the stage to stop with its own message.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
layout=${LAYOUT:?the make include sets the layout command}
work=$(mktemp -d /tmp/flow_checks.XXXXXX)
trap 'rm -rf "$work"' EXIT
failures=0

# Breaks the stitched database with a Tcl snippet and writes broken.odb
break_database() {
  cat > "$work/break.tcl" <<TCL
source flow/settings.tcl
read_lef \$platform_dir/lef/sg13g2_tech.lef
read_lef \$platform_dir/lef/sg13g2_stdcell.lef
read_lef \$platform_dir/lef/\$bank_master.lef
read_lef \$sram_dir/lef/\$buffer_master.lef
read_db $flow_dir/stitch.odb
set block [ord::get_db_block]
$1
write_db $work/broken.odb
TCL
  $layout "$work/break.tcl" > "$work/break.log" 2>&1
}

# Runs the stage and expects it to stop with the given message
expect_stop() {
  local name=$1 message=$2 sdc=$3 database=$4
  FLOW_DIR=$work SDC_FILE=$sdc IN_DB=$database $layout flow/place_detail.tcl > "$work/stage.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/stage.log"; then
    echo "stopped  $name: $(grep -m1 "$message" "$work/stage.log")"
  else
    echo "MISSED   $name: exit $status, no '$message'"
    failures=$((failures + 1))
  fi
}

# Constraint that matches nothing
cp constraints/flow.sdc "$work/unmatched.sdc"
echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> "$work/unmatched.sdc"
expect_stop "unmatched constraint" "Constraints: " "$work/unmatched.sdc" "$flow_dir/stitch.odb"

# Unconstrained endpoint
grep -v 'sym_ready' constraints/ports.tcl > "$work/ports.tcl"
sed "s|constraints/ports.tcl|$work/ports.tcl|" constraints/flow.sdc > "$work/open.sdc"
expect_stop "unconstrained endpoint" "check_setup found gaps" "$work/open.sdc" "$flow_dir/stitch.odb"

# Macro on top of another
break_database 'set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM'
expect_stop "overlapping macros" "Placement check: .* overlaps" constraints/flow.sdc "$work/broken.odb"

# Supply pin left open
break_database 'foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    break
  }
}'
expect_stop "open supply pin" "is on no supply net" constraints/flow.sdc "$work/broken.odb"

echo "flow_checks_fail: $((4 - failures)) of 4 broken inputs stopped the flow"
exit $((failures > 0))
