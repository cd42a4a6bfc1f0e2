# ----------------------------------------------------------------------------
# place_cells.tcl  New cells placed beside their logic
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# New cells and their neighbours
# ----------------------------------------------------------------------------
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  }
}
puts "ECO: [llength $new_cells] new cells to place"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Signal nets only: a clock leaf or scan enable branch pulls a cell towards
# sinks that it does not talk to.
set neighbours [dict create]
foreach inst $new_cells {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCE SCD}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $others
}

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------
# Every new cell starts at the centroid of the pins that it connects to. A
# pin of another new cell counts at that cell's place of the round before.
set place [dict create]
foreach inst $new_cells {
  dict set place [$inst getName] {}
}
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      if {[$other isPlaced]} {
        lassign [center $other] px py
      } elseif {[llength [dict get $place [$other getName]]]} {
        lassign [dict get $place [$other getName]] px py
      } else {
        continue
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    dict set next [$inst getName] [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
  }
  set place $next
}

# A cell whose start falls in a lane or post-processor region joins that
# region's group, since no other cell may be placed there.
set joined 0
foreach inst $new_cells {
  set start [dict get $place [$inst getName]]
  if {![llength $start]} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
  lassign $start x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "ECO: $joined new cells joined a region's group"

# ----------------------------------------------------------------------------
# Placement and legalization
# ----------------------------------------------------------------------------
# Fill gives way to the new cells and is placed again after routing. Every
# other cell is locked, so that only new cells move. A large patch crowds
# where its logic was, which is about as full as the release's placement
# density already, so the new cells are first spread by the global placer,
# from their starts and to that density, among the locked cells.
remove_fillers
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    lappend kept [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  }
}
foreach entry $kept {
  [lindex $entry 0] setPlacementStatus LOCKED
}
global_placement -incremental -skip_io -density $place_density
detailed_placement
foreach entry $kept {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

set moved 0
foreach entry $kept {
  lassign $entry inst status location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
if {$moved} {
  error "ECO: $moved existing cells moved"
}

# ----------------------------------------------------------------------------
# Clock leaves of the new flops
# ----------------------------------------------------------------------------
# The import clocked each new flop from a leaf chosen before placement, and
# nearly every leaf of the tree already drives the cluster size, so that
# leaf could lie far from the flop's final place. Each new flop now takes the
# nearest leaf of its clock or clock gate that has room within a short reach,
# else a leaf cell of its own. That cell is a copy of the nearest leaf driver
# whose input net has room, fed from that net, so that it sits at the same
# depth of the tree as the leaves around it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return [list gate [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc gap_to {inst at} {
  lassign [center $inst] x y
  return [expr {(abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])) / $::dbu}]
}

set new_flops {}
foreach inst $new_cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

# Leaves are the nets that drive the clock pins of the start's flops
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]]} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      dict set leaves [$net getName] [list $net [clock_root $net] [$driver getInst]]
    }
  }
}

# A leaf with room is taken within this reach of its driver, in um
set eco_clock_reach 60.0

set clock_cells {}
set leaf_joins 0
foreach flop $new_flops {
  set pin [$flop findITerm CLK]
  set root [clock_root [$pin getNet]]
  set at [center $flop]
  set best_leaf {}
  set best_parent {}
  dict for {name entry} $leaves {
    lassign $entry net leaf_root driver
    if {$leaf_root ne $root} {
      continue
    }
    set gap [gap_to $driver $at]
    if {[sink_count $net] < $cts_cluster_size && $gap <= $eco_clock_reach
        && ($best_leaf eq {} || $gap < [lindex $best_leaf 0])} {
      set best_leaf [list $gap $net]
    }
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [sink_count [$input getNet]] < $cts_cluster_size
        && ($best_parent eq {} || $gap < [lindex $best_parent 0])} {
      set best_parent [list $gap $driver]
    }
  }
  $pin disconnect
  if {$best_leaf ne {}} {
    $pin connect [lindex $best_leaf 1]
    incr leaf_joins
    continue
  }
  if {$best_parent eq {}} {
    error "ECO: no clock leaf or leaf parent with room for [$flop getName]"
  }
  set model [lindex $best_parent 1]
  set index [llength $clock_cells]
  set cell [odb::dbInst_create $block [$model getMaster] eco1_clock_$index]
  set net [odb::dbNet_create $block eco1_clock_net_$index]
  $net setSigType CLOCK
  [$cell findITerm A] connect [[$model findITerm A] getNet]
  foreach iterm [$model getITerms] {
    if {[$iterm isOutputSignal]} {
      [$cell findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $pin connect $net
  $cell setLocation [expr {int([lindex $at 0])}] [expr {int([lindex $at 1])}]
  $cell setPlacementStatus PLACED
  lappend clock_cells $cell
  dict set leaves [$net getName] [list $net $root $cell]
}
puts "ECO: [llength $new_flops] new flops clocked, $leaf_joins from leaves with room, [llength $clock_cells] from new leaf cells"

# The new leaf cells are legalized with every other cell locked
if {[llength $clock_cells]} {
  set others {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_cells $inst] < 0} {
      lappend others [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $others {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  check_placement -verbose
  global_connect
}

set distance 0.0
set farthest 0.0
foreach inst $new_cells {
  lassign [center $inst] x y
  lassign [dict get $place [$inst getName]] px py
  set gap [expr {(abs($x - $px) + abs($y - $py)) / $dbu}]
  set distance [expr {$distance + $gap}]
  set farthest [expr {max($farthest, $gap)}]
}
puts [format "ECO: %d cells placed, %.1f um from their start on average, %.1f um at most, 0 existing cells moved" \
  [llength $new_cells] [expr {[llength $new_cells] ? $distance / [llength $new_cells] : 0}] $farthest]

save_stage place
