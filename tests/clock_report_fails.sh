#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_report_fails.sh  Clock report on a missed limit and an open clock
# ----------------------------------------------------------------------------
# The report runs once on the routed database as given, where it must pass,
# then with skew and transition limits that the design misses, and then on a
# copy in which one register's clock pin is cut from its clock buffer. Each
# bad case must fail with its own message.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/eco.odb}
spef=${2:-build/flow/eco.spef}
layout=${LAYOUT:?the make include sets the layout command}
work=${BUILD_DIR:-build}/clocks/fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# Runs the report in func at the slow corner, with the extra settings given
report() {
  local name=$1 input=$2
  shift 2
  env "$@" IN_DB="$input" CLOCK_SPEF="$spef" CLOCK_MODE=func CLOCK_CORNER=slow_1p08V_125C CLOCK_TABLE="$work/$name.txt" \
    $layout flow/clock_report.tcl > "$work/$name.log" 2>&1
}

# Good database
if report good "$database"; then
  echo "passed   good database: $(grep -m1 '^clk *registers' "$work/good.txt")"
else
  echo "MISSED   good database: the report failed, see $work/good.log"
  failures=$((failures + 1))
fi

# Expects the report to fail with the given message
expect_failure() {
  local name=$1 message=$2 input=$3 file=${1// /_}
  shift 3
  report "$file" "$input" "$@"
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/$file.log"; then
    echo "failed   $name: $(grep -m1 "^FAIL.*$message" "$work/$file.log")"
  else
    echo "MISSED   $name: exit $status, no '$message'"
    failures=$((failures + 1))
  fi
}

# Limits that the design misses, in place of the tree's targets
expect_failure "offset limit" "other registers offset .* over the limit" "$database" CLOCK_MAX_OFFSET=0.01
expect_failure "capture skew limit" "bank capture skew .* over the limit" "$database" CLOCK_MAX_CAPTURE_SKEW=0.01
expect_failure "transition limit" "clock slew .* over the limit" "$database" CLOCK_MAX_SLEW=0.05

# Register cut from its clock buffer
cat > "$work/cut.tcl" <<TCL
source flow/settings.tcl
read_lef \$platform_dir/lef/sg13g2_tech.lef
read_lef \$platform_dir/lef/sg13g2_stdcell.lef
read_lef \$platform_dir/lef/\$bank_master.lef
read_lef \$sram_dir/lef/\$buffer_master.lef
read_db $database
set cut {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [\$inst getName]]} {
    continue
  }
  foreach iterm [\$inst getITerms] {
    set net [\$iterm getNet]
    if {![\$iterm isOutputSignal] || \$net eq "NULL"} {
      continue
    }
    foreach sink [\$net getITerms] {
      if {[[\$sink getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[\$sink getInst] getMaster] getName]]} {
        set cut [\$sink getInst]
        \$sink disconnect
        break
      }
    }
    break
  }
  if {\$cut ne {}} {
    break
  }
}
if {\$cut eq {}} {
  error "no register found on a clock buffer"
}
puts "Cut: [\$cut getName] from [\$inst getName]"
write_db $work/unclocked.odb
TCL
if $layout "$work/cut.tcl" > "$work/cut.log" 2>&1; then
  echo "cut      $(grep -m1 '^Cut:' "$work/cut.log")"
  expect_failure "unclocked register" "unclocked sink pins" "$work/unclocked.odb"
else
  echo "MISSED   unclocked register: the database copy could not be made, see $work/cut.log"
  failures=$((failures + 1))
fi
rm -f "$work/unclocked.odb"

# Clock gate that clocks nothing: a copy of the first gate on the same
# clock and enable, with an output net of its own and no sink
cat > "$work/idle_gate.tcl" <<TCL
source flow/settings.tcl
read_lef \$platform_dir/lef/sg13g2_tech.lef
read_lef \$platform_dir/lef/sg13g2_stdcell.lef
read_lef \$platform_dir/lef/\$bank_master.lef
read_lef \$sram_dir/lef/\$buffer_master.lef
read_db $database
set block [ord::get_db_block]
set gate {}
foreach inst [\$block getInsts] {
  if {[string match *gcp* [[\$inst getMaster] getName]]} {
    set gate \$inst
    break
  }
}
if {\$gate eq {}} {
  error "no clock gate found"
}
set copy [odb::dbInst_create \$block [\$gate getMaster] idle_gate_copy]
foreach iterm [\$gate getITerms] {
  set net [\$iterm getNet]
  set pin [[\$iterm getMTerm] getName]
  if {\$net eq "NULL"} {
    continue
  }
  if {[\$iterm isOutputSignal]} {
    [\$copy findITerm \$pin] connect [odb::dbNet_create \$block idle_gate_clock]
  } else {
    [\$copy findITerm \$pin] connect \$net
  }
}
\$copy setLocation [[\$gate getBBox] xMin] [[\$gate getBBox] yMin]
\$copy setPlacementStatus PLACED
puts "Copy: idle_gate_copy of [\$gate getName]"
write_db $work/idle_gate.odb
TCL
if $layout "$work/idle_gate.tcl" > "$work/idle_gate.log" 2>&1; then
  echo "copy     $(grep -m1 '^Copy:' "$work/idle_gate.log")"
  expect_failure "idle clock gate" "clock gates clock no register" "$work/idle_gate.odb"
else
  echo "MISSED   idle clock gate: the database copy could not be made, see $work/idle_gate.log"
  failures=$((failures + 1))
fi
rm -f "$work/idle_gate.odb"

echo "clock_report_fails: $((6 - failures)) of 6 cases behave"
exit $((failures > 0))
