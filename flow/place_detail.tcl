# ----------------------------------------------------------------------------
# place_detail.tcl  Detailed placement and the placed netlist
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro lies inside the die, on the manufacturing grid, apart from the
# others, with all its supply pins on a supply net.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend faults "$name is not placed"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach fault $faults {
  puts "Placement check: $fault"
}
if {[llength $faults]} {
  error "Placement check: [llength $faults] faults"
}
puts "Placement check: [llength $macros] macros legal, every supply pin on a supply net"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Timing-driven placement leaves long chains of rebuffer cells, on the test
# controls' nets above all, which later repairs only lengthen, so they are
# taken out and the nets buffered again from scratch. This runs ahead of the
# repairs below, whose own buffers take the same name and must stay.
set chain_buffers [lmap inst [get_cells -quiet rebuffer*] {get_full_name $inst}]
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
puts "Placement: [llength $chain_buffers] buffers of global placement removed"

# Every data port gets a buffer of its own once the scan outputs are joined
# to their chains, so that no port drives or loads the logic behind it.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Setup repair before the clock tree, with the test controls' setup paths set
# false as in the later stages. func and bist hold both controls, and shift
# times scan_en at the 40 ns test clock, where it has over 20 ns to spare.
set test_controls [get_ports {test_mode scan_en}]
set_false_path -setup -through $test_controls
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring

# Spare cells stay where this placement leaves them, so that each cluster
# keeps together through the later legalizations.
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr spare_cells
  }
}
puts "Placement: $spare_cells spare cells locked"
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
check_constraints

save_stage dpl
write_verilog $flow_dir/dpl.v
