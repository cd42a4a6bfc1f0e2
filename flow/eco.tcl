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

# Clock nets fall outside the design repair. Where a clock net's loads see
# more than the slow corner's transition target, less the slew margin, its
# wire is long, since the tree's cells are strong. A buffer halfway between
# the driver and those loads then drives them, so that each half of the wire
# has a quarter of its delay.
# The typical corner's targets bind, so each threshold is the tighter of the
# slow target and the typical one scaled to the slow corner. A register's
# clock pin is held to sign-off's limit at typical.
set clock_slew_limit [expr {min([dict get $clock_slew_targets $slow_corner],
  [dict get $clock_slew_targets typ_1p20V_25C] * $slow_slew_ratio) * (1.0 - $eco_slew_margin / 100.0)}]
set register_slew_limit [expr {$register_clock_slew * $slow_slew_ratio * (1.0 - $eco_slew_margin / 100.0)}]
# A midpoint adds its delay to every register below it. One on a trunk net
# of douala_peq put a whole subtree 0.41 ns after the clock's mean, so a tree
# cell's input is split only past the slow limit itself. Its net is routed
# already and the round leaves it alone, so the routed figure holds.
set trunk_slew_limit [expr {min([dict get $clock_slew_targets $slow_corner],
  [dict get $clock_slew_targets typ_1p20V_25C] * $slow_slew_ratio)}]
set trunk_pins_kept 0
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set dbu [$block getDbUnitsPerMicron]
set slow_clock_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  set limit [expr {[dict exists $register_clock_pins [get_full_name $pin]] ? $register_slew_limit : $clock_slew_limit}]
  if {[string is double -strict $slew] && $slew > $limit} {
    if {[string match clkbuf_* [get_full_name [get_cells -of_objects $pin]]] && $slew <= $trunk_slew_limit} {
      incr trunk_pins_kept
      continue
    }
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# Positions are those of the pins' shapes, since a macro's origin lies far
# from its clock pins. A macro's clock pin gets a buffer of its own beside
# it, because one buffer halfway to two macros still drove both over the
# target.
proc pin_location {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Single-linkage groups of pins, joined while the Manhattan distance between
# two of them is within the group radius
proc clock_load_groups {pins} {
  set radius [expr {$::clock_group_radius * $::dbu}]
  set places {}
  foreach pin $pins {
    lappend places [pin_location $pin]
  }
  set count [llength $pins]
  set group_of {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group_of $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $places $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $places $j] xj yj
      if {abs($xi - $xj) + abs($yi - $yj) <= $radius} {
        set from [lindex $group_of $j]
        set to [lindex $group_of $i]
        if {$from != $to} {
          for {set k 0} {$k < $count} {incr k} {
            if {[lindex $group_of $k] == $from} {
              lset group_of $k $to
            }
          }
        }
      }
    }
  }
  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [lindex $group_of $i] [lindex $pins $i]
  }
  return [dict values $groups]
}

# A midpoint that falls on a macro or its halo goes to the edge of the halo
# that faces its loads. Legalization would otherwise move it to any side,
# and one of douala_peq's went to the bank channel above its loads, 700 um
# from them.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc clear_of_macros {x y load_x load_y} {
  set step [expr {$::dbu}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {$load_y <= $y0} {
        set y [expr {$y0 - $step}]
      } elseif {$load_y >= $y1} {
        set y [expr {$y1 + $step}]
      } elseif {$load_x <= $x0} {
        set x [expr {$x0 - $step}]
      } else {
        set x [expr {$x1 + $step}]
      }
    }
  }
  return [list $x $y]
}

set macro_splits 0
set midpoint_buffers 0
dict for {net pins} $slow_clock_pins {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  lassign [pin_location $driver] x y
  set cell_pins {}
  foreach pin $pins {
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lassign [pin_location $pin] px py
      insert_buffer -load_pins $pin -buffer_cell $clock_midpoint_buffer \
        -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
        -buffer_name clock_macro -net_name clock_macro
      incr macro_splits
    } else {
      lappend cell_pins $pin
    }
  }
  if {![llength $cell_pins]} {
    continue
  }
  # Loads that lie apart get a buffer each: one buffer halfway to the mean of
  # loads on opposite sides of the driver left each half as long as the whole
  # (run r31, clkbuf_leaf_7_clk at 613 um from the buffer and two leaves at
  # 611 um on the other side). Loads within the group radius of one another
  # share a buffer.
  foreach group [clock_load_groups $cell_pins] {
    set load_x 0.0
    set load_y 0.0
    foreach pin $group {
      lassign [pin_location $pin] px py
      set load_x [expr {$load_x + $px / double([llength $group])}]
      set load_y [expr {$load_y + $py / double([llength $group])}]
    }
    lassign [clear_of_macros [expr {($x + $load_x) / 2.0}] [expr {($y + $load_y) / 2.0}] $load_x $load_y] mid_x mid_y
    insert_buffer -load_pins $group -buffer_cell $clock_midpoint_buffer \
      -location [list [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}]] \
      -buffer_name clock_midpoint -net_name clock_midpoint
    incr midpoint_buffers
  }
}
puts "ECO: $macro_splits macro clock pins given a buffer of their own"
puts [format "ECO: %d clock nets split halfway by %d buffers for slews over %.3f ns, %.3f ns at registers, %d tree pins left below %.3f ns" \
  [dict size $slow_clock_pins] $midpoint_buffers $clock_slew_limit $register_slew_limit $trunk_pins_kept $trunk_slew_limit]

repair_design -slew_margin $eco_data_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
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
guard_notch_strips 1
detailed_route -output_drc $drc_report -verbose 1
guard_notch_strips 0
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
