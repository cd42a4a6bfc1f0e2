#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_fails.sh  Hand-off view checks stop on broken views
# ----------------------------------------------------------------------------
# Each case links the written views into a folder under build/, breaks one of
# them, runs the checks of flow/views.tcl alone on that folder and expects
# them to stop with their own message. The grid report cases use reports
# written here from the supply taps, since make views-check judges the real
# one.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
design=${DESIGN:-douala_peq}
views_dir=$(realpath "${VIEWS_DIR:-build/views}")
layout=${LAYOUT:?the make include sets the layout command}
corner=slow_1p08V_125C
work=${VIEWS_DIR:-build/views}/fails
rm -rf "$work"
mkdir -p "$work"
failures=0

# Links the written views into a folder of the case
views_of() {
  mkdir -p "$work/$1"
  ln -s "$views_dir"/${design}* "$work/$1/"
  rm "$work/$1/$2"
}

# Runs the checks of one session and expects them to stop with the given
# message. A fourth and fifth argument give the tables and the grid report,
# and a sixth the layout.
expect_stop() {
  local name=$1 session=$2 message=$3 tables=${4:-} grid=${5:-} layout_db=${6:-${FINAL_DB:-$flow_dir/eco.odb}}
  IN_DB=$layout_db VIEWS_DIR=$work/$name VIEW_CORNER=$session VIEWS_CHECK_ONLY=1 \
    VIEW_TABLES=$tables VIEW_GRID_REPORT=$grid $layout flow/views.tcl > "$work/$name.log" 2>&1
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

# Grid reports of every tap and of all but the last, from the [power] sources
grep -E '^sources\.' "${SIGNOFF_CONFIG:-signoff/${design}.toml}" | while read -r line; do
  net=$(echo "$line" | sed -E 's/^sources\.([A-Za-z0-9_]+).*/\1/')
  echo "$line" | grep -oE '\[ *"[A-Za-z0-9]+", *[-0-9.]+, *[-0-9.]+ *\]' \
    | sed -E "s/\[ *\"([A-Za-z0-9]+)\", *([-0-9.]+), *([-0-9.]+) *\]/$net  \1  \2  \3/"
done > "$work/taps.txt"
{ echo "Supply taps"; echo; cat "$work/taps.txt"; } > "$work/grid_full.rst"
{ echo "Supply taps"; echo; head -n -1 "$work/taps.txt"; } > "$work/grid_short.rst"

# Written pin order and the grid report of every tap pass
if IN_DB=${FINAL_DB:-$flow_dir/eco.odb} VIEWS_DIR=$views_dir VIEW_TABLES="pins grid" VIEW_GRID_REPORT=$work/grid_full.rst \
     VIEWS_CHECK_ONLY=1 $layout flow/views.tcl > "$work/written_tables.log" 2>&1; then
  echo "passed   written pin order, and a grid report of all $(wc -l < "$work/taps.txt") taps"
else
  echo "FAILED   written pin order or full grid report: $(grep -m1 "Error" "$work/written_tables.log")"
  failures=$((failures + 1))
fi

# Abstract without one port
views_of lef_port ${design}.lef
sed 's/^  PIN sym_valid$/  PIN sym_valid_lost/' "$views_dir/${design}.lef" > "$work/lef_port/${design}.lef"
expect_stop lef_port "" "lacks 1 ports as PIN, first sym_valid"

# Netlist with a fill cell left in
views_of netlist_fill ${design}.v
sed 's/^endmodule$/ sg13g2_fill_1 FILLER_LEFT ();\nendmodule/' "$views_dir/${design}.v" > "$work/netlist_fill/${design}.v"
expect_stop netlist_fill "" "still holds sg13g2_fill_1"

# Empty constraints of one mode
views_of sdc_empty ${design}_shift.sdc
: > "$work/sdc_empty/${design}_shift.sdc"
expect_stop sdc_empty "" "${design}_shift.sdc is missing or empty"

# Constraints of one mode without their clocks
views_of sdc_clocks ${design}_shift.sdc
sed '/create_clock/d' "$views_dir/${design}_shift.sdc" > "$work/sdc_clocks/${design}_shift.sdc"
expect_stop sdc_clocks "" "${design}_shift.sdc creates no clock"

# Timing model without one port
views_of liberty_port ${design}_$corner.lib
sed 's/pin("coef_ready")/pin("coef_ready_lost")/' "$views_dir/${design}_$corner.lib" > "$work/liberty_port/${design}_$corner.lib"
expect_stop liberty_port $corner "lacks 1 ports as pin or bus, first coef_ready"

# Abstract that opens with the writer's own line
views_of lef_header ${design}.lef
sed '1s/.*/# generated-by: writer 1.0/' "$views_dir/${design}.lef" > "$work/lef_header/${design}.lef"
expect_stop lef_header "" "${design}.lef does not open with"

# Abstract with an obstruction in the notch, on a cut layer and as a polygon
read -r width height < <(awk '/^ *SIZE / { print $2, $4; exit }' "$views_dir/${design}.lef")
views_of lef_notch_cut ${design}.lef
awk -v w="$width" -v h="$height" '{ print } /^  OBS$/ { printf "    LAYER Via2 ;\n     RECT  %s %s %s %s ;\n", w - 20, h - 20, w - 10, h - 10 }' \
  "$views_dir/${design}.lef" > "$work/lef_notch_cut/${design}.lef"
expect_stop lef_notch_cut "" "OBS rectangles in the notch, first on Via2"

views_of lef_notch_polygon ${design}.lef
awk -v w="$width" -v h="$height" '{ print } /^  OBS$/ {
    printf "    LAYER Metal4 ;\n     POLYGON  %s %s %s %s %s %s %s %s %s %s %s %s ;\n",
      w - 30, h - 30, w - 10, h - 30, w - 10, h - 10, w - 20, h - 10, w - 20, h - 20, w - 30, h - 20 }' \
  "$views_dir/${design}.lef" > "$work/lef_notch_polygon/${design}.lef"
expect_stop lef_notch_polygon "" "OBS rectangles in the notch, first on Metal4"

# Abstract without its OVERLAP outline, and with the bounding box instead
views_of lef_outline_missing ${design}.lef
awk '/^ *LAYER OVERLAP ;$/ { skip = 1; next } skip && /^ *(POLYGON|RECT) / { next } { skip = 0; print }' \
  "$views_dir/${design}.lef" > "$work/lef_outline_missing/${design}.lef"
expect_stop lef_outline_missing "" "has no OVERLAP outline"

views_of lef_outline_box ${design}.lef
awk -v w="$width" -v h="$height" '/^ *LAYER OVERLAP ;$/ { print; printf "      RECT  0 0 %s %s ;\n", w, h; skip = 1; next }
    skip && /^ *(POLYGON|RECT) / { next } { skip = 0; print }' \
  "$views_dir/${design}.lef" > "$work/lef_outline_box/${design}.lef"
expect_stop lef_outline_box "" "OVERLAP outline other than the L"

# Abstract with a notch pin moved off the notch edges
views_of lef_pin_astray ${design}.lef
awk '/^  PIN sym_valid$/ { pin = 1 } pin && /^ *RECT / { sub(/RECT .*/, "RECT  1000 500 1000.2 501 ;"); pin = 0 } { print }' \
  "$views_dir/${design}.lef" > "$work/lef_pin_astray/${design}.lef"
expect_stop lef_pin_astray "" "notch pins off the notch edges, first sym_valid"

# Abstract with an obstruction over a notch pin, grown by less than the pin's
# gap to the notch
read -r layer x0 y0 x1 y1 < <(awk '/^  PIN sym_valid$/ { pin = 1 } pin && /^ *LAYER / { layer = $2 }
  pin && /^ *RECT / { print layer, $2, $3, $4, $5; exit }' "$views_dir/${design}.lef")
views_of lef_pin_blocked ${design}.lef
awk -v layer="$layer" -v x0="$x0" -v y0="$y0" -v x1="$x1" -v y1="$y1" '{ print } /^  OBS$/ {
    printf "    LAYER %s ;\n     RECT  %s %s %s %s ;\n", layer, x0 - 0.25, y0 - 0.25, x1 + 0.25, y1 + 0.25 }' \
  "$views_dir/${design}.lef" > "$work/lef_pin_blocked/${design}.lef"
expect_stop lef_pin_blocked "" "OBS between the notch and 1 notch pins, first sym_valid on $layer"

# Layout with an obstruction over the same pin
cat > "$work/layout_strip.tcl" <<'EOF'
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm sym_valid] getBPins] 0] getBoxes] 0]
odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] - 250}] [expr {[$box yMin] - 250}] \
  [expr {[$box xMax] + 250}] [expr {[$box yMax] + 250}]
write_db $::env(CASE_OUT)
EOF
mkdir -p "$work/layout_strip"
ln -s "$views_dir"/${design}* "$work/layout_strip/"
CASE_IN=${FINAL_DB:-$flow_dir/eco.odb} CASE_OUT=$work/layout_strip.odb $layout "$work/layout_strip.tcl" > "$work/layout_strip_db.log" 2>&1
expect_stop layout_strip "" "first an obstruction on $layer between pin sym_valid and the notch" "" "" "$work/layout_strip.odb"

# Timing model that opens with the writer's own line
views_of liberty_header ${design}_$corner.lib
sed '1s|.*|/* generated-by: writer 1.0 */|' "$views_dir/${design}_$corner.lib" > "$work/liberty_header/${design}_$corner.lib"
expect_stop liberty_header $corner "${design}_$corner.lib does not open with"

# Timing model without one supply port
views_of liberty_supply ${design}_$corner.lib
sed 's/pg_pin("VSS")/pg_pin("VSS_lost")/' "$views_dir/${design}_$corner.lib" > "$work/liberty_supply/${design}_$corner.lib"
expect_stop liberty_supply $corner "lacks 1 supply ports as pg_pin, first VSS"

# Pin order without one port
views_of pins_port ${design}_pins.rst
grep -v '^ *sym_valid ' "$views_dir/${design}_pins.rst" > "$work/pins_port/${design}_pins.rst"
expect_stop pins_port "" "lacks 1 ports as table rows, first sym_valid" pins

# Pin order with one port twice
views_of pins_twice ${design}_pins.rst
awk '{ print } /^ *sym_valid / { print }' "$views_dir/${design}_pins.rst" > "$work/pins_twice/${design}_pins.rst"
expect_stop pins_twice "" "rows that name no port or repeat one, first sym_valid" pins

# Pin order missing
views_of pins_missing ${design}_pins.rst
expect_stop pins_missing "" "${design}_pins.rst is missing or empty" pins

# Pin order generator on a pin without constraints and on a pin off the edges
final_def=${FINAL_DEF:-$flow_dir/eco.def}
python=${PYTHON:-python3}
sed 's/{sym_valid /{/' constraints/ports.tcl > "$work/ports.tcl"
sed "s|source constraints/ports.tcl|source $work/ports.tcl|" constraints/func.sdc > "$work/func.sdc"
awk '/^(VERSION|DESIGN|UNITS|DIEAREA)/ { print } /^PINS /,/^END PINS/ { print } /^BLOCKAGES /,/^END BLOCKAGES/ { print }' "$final_def" > "$work/pins.def"
awk '/^ *- sym_valid /{ moved = 1 } moved && /PLACED|FIXED/{ sub(/\( [0-9]+ [0-9]+ \)/, "( 1000000 1000000 )"); moved = 0 } { print }' \
  "$work/pins.def" > "$work/pin_inside.def"
expect_generator() {
  local name=$1 message=$2
  shift 2
  $python scripts/pin_order.py --settings flow/settings.tcl -o "$work/$name.rst" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/$name.log"; then
    echo "stopped  $name: $(head -1 "$work/$name.log")"
  else
    echo "MISSED   $name: exit $status, no \"$message\""
    failures=$((failures + 1))
  fi
}
expect_generator pins_unconstrained "gives pin sym_valid neither a clock nor a delay" \
  --def "$work/pins.def" --sdc func="$work/func.sdc"
expect_generator pins_inside "pin sym_valid at (1000.000, 1000.000) is not within" \
  --def "$work/pin_inside.def" --sdc func=constraints/func.sdc

# Grid report without the last tap, and missing
mkdir -p "$work/grid_short" "$work/grid_missing"
expect_stop grid_short "" "lacks 1 of 10 supply taps, first $(tail -1 "$work/taps.txt" | cut -d' ' -f1)" grid "$work/grid_short.rst"
expect_stop grid_missing "" "grid_none.rst is missing or empty" grid "$work/grid_none.rst"

# Parasitics with the header alone
views_of spef_header ${design}_$corner.spef
sed '/^\*D_NET/,$d' "$views_dir/${design}_$corner.spef" > "$work/spef_header/${design}_$corner.spef"
expect_stop spef_header $corner "has no \*D_NET"

rm -rf "$work"
exit $((failures > 0))
