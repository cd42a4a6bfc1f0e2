# ----------------------------------------------------------------------------
# repair_route.tcl  A repair round, routing and fill of the ECO
# ----------------------------------------------------------------------------
set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]
set stage $::env(REPAIR_STAGE)

# Nets that the import, the stitch and earlier repair rounds touched, and the
# cells that earlier rounds added or resized
proc read_names {lists} {
  set names [dict create]
  foreach list $lists {
    set stream [open $list]
    foreach line [split [read $stream] \n] {
      if {$line ne {}} {
        dict set names $line 1
      }
    }
    close $stream
  }
  return $names
}
set eco_nets  [read_names [split $::env(ECO_NETS)]]
set eco_cells [read_names [split [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : {}}]]]

# ----------------------------------------------------------------------------
# Routed timing before the repairs
# ----------------------------------------------------------------------------
read_routed $::env(ROUTED_SPEF) $flow_dir/${stage}_parasitics
set test_controls [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_controls
puts "ECO: routed timing with the test controls low, before the repairs"
report_corner_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis $test_controls

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Repairs may add cells and buffer the nets that the ECO touched, but leave
# every other cell and net as it is, so that the rest of the signed-off
# layout keeps its sizes and wires. The test controls' setup paths are false
# for the repairs, as in the release's own round.
set_false_path -setup -through $test_controls

# Kept cells are also locked, since repairs move cells to shorten wires and
# shift neighbours to make room for larger ones.
remove_fillers
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [lindex [split [$inst getName] .] end]] && ![dict exists $eco_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_cells [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "ECO: [llength $kept_cells] cells and [llength $kept_nets] nets kept out of the repairs"

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# The nets that the repairs change are routed again after them, and the
# extraction of the first rounds read up to 0.2 ns more delay on the new
# logic than the repairs had estimated, so they aim at a wider margin.
set repair_setup_margin 0.3
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only the cells that the repairs added or resized may move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $kept_cells {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
puts "ECO: [llength $changed] cells added or resized by the repairs"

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
puts "ECO: [dict size $touched] nets routed again after the repairs"

# Names for the next round
set stream [open $flow_dir/${stage}_cells.txt w]
foreach inst $changed {
  puts $stream [$inst getName]
}
close $stream
set stream [open $flow_dir/${stage}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
global_route -end_incremental

foreach entry $kept_cells {
  [lindex $entry 0] setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
set drc_report $flow_dir/${stage}_drc.rpt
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
puts "Routing: $violations violations after the ECO's $stage round"
if {$violations} {
  save_stage ${stage}_failed
  error "Routing: the ECO's $stage round left $violations violations"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $stage
write_verilog $flow_dir/$stage.v
