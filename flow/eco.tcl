# ----------------------------------------------------------------------------
# eco.tcl  Scripted repair round on the routed database
# ----------------------------------------------------------------------------
set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed timing before the round
# ----------------------------------------------------------------------------
read_routed $flow_dir/route.spef $flow_dir/eco_parasitics
set test_controls [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_controls
puts "ECO: routed timing with the test controls low"
report_corner_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis $test_controls

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# As at global route, the test controls' setup paths are false for the
# repairs, while their hold paths, the scan chains' among them, are repaired.
set_false_path -setup -through $test_controls

remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that the round left alone are locked during legalization, so that only
# new and resized cells move and untouched nets keep their wires.
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] cells added or resized"

# Nets of added or resized cells, and nets whose pins changed, lose their
# wires, so that the router connects them again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
set drc_report $flow_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Routing: $violations violations after the ECO"
if {$violations} {
  save_stage eco_failed
  error "Routing: the ECO left $violations violations"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# The routed parasitics and timing after the round follow from the DEF.
save_stage eco
write_verilog $flow_dir/eco.v
