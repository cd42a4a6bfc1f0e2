# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair at both corners
# ----------------------------------------------------------------------------
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Slew, load and fanout
# ----------------------------------------------------------------------------
# Exclusive regions push every new cell, the tree's included, out to their
# edges, away from the registers that it serves. Once the cells are placed
# the regions need only hold their own members, so they become inclusive.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  {*}[clock_tree_options]

# The tree builder leaves some of its cells hundreds of microns from what
# they drive, in the free rows beside the notch, and their nets then cross
# the inner corner. Each tree cell is moved halfway between its driver and the
# centre of its loads, a few times over, and joins the region that holds most
# of its loads, so that legalization keeps it there.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set tree_cells [lmap cell [get_cells clkbuf_*] {[ord::get_db_block] findInst [get_full_name $cell]}]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $tree_cells {
    set driver {}
    set loads {}
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          set driver [pin_location $other]
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend loads [pin_location $other]
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict incr groups [$group getName]
          }
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / double([llength $loads])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / double([llength $loads])}]
    if {[llength $driver]} {
      set x [expr {($x + [lindex $driver 0]) / 2.0}]
      set y [expr {($y + [lindex $driver 1]) / 2.0}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    dict for {name count} $groups {
      if {[$inst getGroup] eq "NULL" && 2 * $count >= [llength $loads]} {
        [[ord::get_db_block] findGroup $name] addInst $inst
      }
    }
  }
}
detailed_placement

# The tree's first cell sits at the centre of its loads, far from the clock
# port, and the port's driver would then see the whole trunk. A strong buffer
# beside each clock port drives it instead, which delays every sink alike.
foreach clock_port [get_ports {clk reg_clk}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $clock_port]]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_buffer -location $location \
    -buffer_name [get_full_name $clock_port]_port_buffer -net_name [get_full_name $clock_port]_port
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3

# ----------------------------------------------------------------------------
# Bank capture flops
# ----------------------------------------------------------------------------
# A bank's read data is captured beside it, about 6.5 ns after its clock at
# the slow corner, so each capture flop must be clocked no earlier than its
# bank, with both its clock pins. Returns the capture clock pins that come
# early, with the worst gap.
proc early_capture_pins {} {
  set early {}
  set worst 1.0e9
  foreach macro [get_cells -filter "ref_name == $::bank_master" *] {
    set bank_arrival [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      get_property $pin arrival_max_rise
    }]]
    set captures [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
      -endpoints_only -flat]
    foreach path_end [find_timing_paths -from $macro -to [get_cells -of_objects $captures] \
                        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set capture_clock [[$path_end target_clk_path] pin]
      set gap [expr {[get_property $capture_clock arrival_max_rise] - $bank_arrival}]
      set worst [expr {min($worst, $gap)}]
      if {$gap < 0.0} {
        lappend early $capture_clock
      }
    }
  }
  return [list [lsort -unique $early] $worst]
}

# Puts a delay buffer ahead of the early capture flops of each clock net, for
# a few rounds, and stops the stage if some are still early.
proc delay_early_captures {stage} {
  for {set round 1} {$round <= $::capture_delay_rounds} {incr round} {
    lassign [early_capture_pins] early worst
    puts [format "Capture clocks: %s, round %d, %d flops early, worst gap %.3f ns" \
      $stage $round [llength $early] $worst]
    if {![llength $early]} {
      return
    }
    set by_net [dict create]
    foreach pin $early {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $by_net {
      insert_buffer -buffer_cell $::capture_delay_cell -load_pins $pins \
        -buffer_name capture_delay -net_name capture_clock
    }
    detailed_placement
    estimate_parasitics -placement
  }
  lassign [early_capture_pins] early worst
  if {[llength $early]} {
    error "Capture clocks: [llength $early] capture flops still clocked before their bank"
  }
}

delay_early_captures "after the tree"

# The capture flops of each channel sit behind the channel's capture gates,
# and the tree builder left the gates' subtrees up to 0.64 ns apart at the
# slow corner, against the capture skew target. Inside one gate's group the
# spread was under 0.06 ns. A gate whose earliest flop leads the latest
# capture flop by more than the balance bound gets a delay buffer ahead of
# its clock pin, for a few rounds. Only early gates are delayed, so no
# capture flop comes before its bank.
proc capture_gate_arrivals {} {
  set arrivals [dict create]
  foreach gate [get_cells -quiet -filter "ref_name =~ *gcp*" *] {
    if {![string match *gen_capture* [get_full_name $gate]]} {
      continue
    }
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set times {}
    foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
      if {[get_property $endpoint is_clock]} {
        lappend times [get_property $endpoint arrival_max_rise]
      }
    }
    if {[llength $times]} {
      dict set arrivals [get_full_name $gate] [tcl::mathfunc::min {*}$times]
    }
  }
  return $arrivals
}

proc balance_capture_gates {stage} {
  for {set round 1} {$round <= $::capture_delay_rounds} {incr round} {
    set arrivals [capture_gate_arrivals]
    if {![dict size $arrivals]} {
      error "Capture clocks: no capture gate found"
    }
    set latest -1.0e9
    foreach gate [dict keys $arrivals] {
      set output [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
      foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
        if {[get_property $endpoint is_clock]} {
          set latest [expr {max($latest, [get_property $endpoint arrival_max_rise])}]
        }
      }
    }
    set early {}
    dict for {gate arrival} $arrivals {
      if {$latest - $arrival > $::capture_balance_bound} {
        lappend early $gate
      }
    }
    puts [format "Capture clocks: %s, balance round %d, %d of %d capture gates early, spread %.3f ns" \
      $stage $round [llength $early] [dict size $arrivals] [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
    if {![llength $early]} {
      return
    }
    foreach gate $early {
      set clock_pin [get_pins -of_objects [get_cells $gate] -filter "is_clock == 1 && direction == input"]
      insert_buffer -buffer_cell $::capture_delay_cell -load_pins $clock_pin \
        -buffer_name capture_balance -net_name capture_balance
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

balance_capture_gates "after the tree"

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
check_constraints
report_corner_timing

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# The test controls' setup paths are set false for the repair, as in the
# other stages. Their bound into clk was 15 ns out of reach, and the repair
# resized some 16,000 cells chasing it. At sign-off func and bist hold both
# controls, and shift times scan_en against its 40 ns clock. The repair
# closes the other ends first instead of stopping at the worst one.
set test_controls [get_ports {test_mode scan_en}]
set_false_path -setup -through $test_controls
setup_repair_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair can resize a capture flop's clock buffer, so the rule is held again
# and hold is repaired once more for any delay buffer that it adds.
# The tree builder gives some registers useful skew, and on douala_peq it
# clocked a few of the multiplier's registers 0.42 ns before the mean, past
# the offset target. Such registers get a delay buffer ahead of their clock
# pin, grouped by clock net, for a few rounds, before the last hold repair.
# Only clk's registers count, since reg_clk has a tree and a mean of its own.
proc delay_early_registers {} {
  for {set round 1} {$round <= $::capture_delay_rounds} {incr round} {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[string match *gen_capture* $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set arrivals $name $arrival
      }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set by_net [dict create]
    dict for {name arrival} $arrivals {
      if {$mean - $arrival > $::register_offset_bound} {
        set pin [get_pins $name]
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    set count [tcl::mathop::+ 0 {*}[lmap pins [dict values $by_net] {llength $pins}]]
    puts [format "Clock offsets: round %d, %d registers more than %.2f ns before the mean of %.3f ns" \
      $round $count $::register_offset_bound $mean]
    if {!$count} {
      return
    }
    dict for {net pins} $by_net {
      insert_buffer -buffer_cell $::capture_delay_cell -load_pins $pins \
        -buffer_name offset_delay -net_name offset_clock
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

delay_early_registers
delay_early_captures "after repair"
balance_capture_gates "after repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
lassign [early_capture_pins] early worst
puts [format "Capture clocks: %d flops early at the end, worst gap %.3f ns" [llength $early] $worst]
if {[llength $early]} {
  error "Capture clocks: [llength $early] capture flops clocked before their bank at the end"
}
report_clock_skew -digits 3
report_corner_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
write_verilog $flow_dir/cts.v
