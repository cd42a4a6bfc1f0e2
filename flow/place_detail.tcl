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

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------
# Synthesis and timing-driven placement drive the tied pins (the reset pins
# of flops without a reset among them) through trees of buffers and
# inverters. Those cells switch nothing, yet the electrical check times
# their edges, and a weak one on a long net passed the transition limit. Each
# tree goes, and its loads hang on a tie cell of their own value, which the
# repair below splits by fanout beside its loads. Spare ties stay as built.
set tie_masters [dict create sg13g2_tiehi 1 sg13g2_tielo 0]
set tie_outputs [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]

proc passes_value {inst} {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    return {}
  }
  if {[string match sg13g2_buf_* $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  return {}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net with the value they see, and the cells passed on the way.
# A tree that reaches a port is left alone.
proc constant_tree {net value} {
  set leaves {}
  set cells {}
  if {[llength [$net getBTerms]]} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [passes_value $inst]
    set output [output_iterm $inst]
    if {$kind ne {} && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [constant_tree [$output getNet] [expr {$kind eq "inverter" ? !$value : $value}]]
      if {$below eq {}} {
        return {}
      }
      lappend cells $inst {*}[lindex $below 1]
      lappend leaves {*}[lindex $below 0]
    } else {
      lappend leaves [list $iterm $value]
    }
  }
  return [list $leaves $cells]
}

set tie_bin   [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set tie_fanout 8
set tie_count 0
set removed 0
set retied 0
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $tie_masters $master] && ![string match spare_* [$inst getName]]} {
    lappend roots $inst
  }
}
foreach root $roots {
  set net [[$root findITerm [dict get $tie_outputs [[$root getMaster] getName]]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tree [constant_tree $net [dict get $tie_masters [[$root getMaster] getName]]]
  if {$tree eq {} || ![llength [lindex $tree 1]]} {
    continue
  }
  lassign $tree leaves cells

  # Loads of one value in one bin share a tie cell, eight at most
  set groups [dict create]
  foreach leaf $leaves {
    lassign $leaf iterm value
    lassign [$iterm getAvgXY] found x y
    set key [list $value [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]]
    dict lappend groups $key $iterm
  }
  dict for {key iterms} $groups {
    set value [lindex $key 0]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
      set members [lrange $iterms $first [expr {$first + $tie_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_[incr ::tie_count]"]
      $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "tie_net_$::tie_count"]
      [$tie findITerm [dict get $tie_outputs $master]] connect $tie_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $tie_net
        incr retied
      }
    }
  }
  foreach cell [lsort -unique $cells] {
    set output [output_iterm $cell]
    set cell_net [$output getNet]
    odb::dbInst_destroy $cell
    if {$cell_net ne "NULL" && ![llength [$cell_net getITerms]]} {
      odb::dbNet_destroy $cell_net
    }
    incr removed
  }
  if {![llength [$net getITerms]] || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
  }
}
global_connect
puts "Placement: $removed buffers and inverters taken off constant nets, $retied loads tied again to $tie_count tie cells"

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
