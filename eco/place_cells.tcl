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
