# ----------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Bank capture flops
# ----------------------------------------------------------------------------
# A bank's read data leaves it about 6.8 ns after its clock at the slow
# corner, which leaves no time for a wire across the channel. Each capture
# flop is therefore placed in one of the three rows next to its data pin,
# where it comes nearest to the pin, and locked there for global placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set rows_used [dict create]
set capture_flops {}

proc free_x {row x width} {
  set row_box [$row getBBox]
  set taken [dict get $::rows_used $row]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $::site_width}] [expr {$x - $step * $::site_width}]] {
      set origin [lindex [$row getOrigin] 0]
      set candidate [expr {$origin + (($candidate - $origin) / $::site_width) * $::site_width}]
      if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
        continue
      }
      set clear 1
      foreach span $taken {
        lassign $span x0 x1
        if {$candidate < $x1 && $x0 < $candidate + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return {}
}

foreach bank [get_cells -filter "ref_name == $bank_master" *] {
  set macro [$block findInst [get_full_name $bank]]
  set box [$macro getBBox]
  set pins_below [expr {[$macro getOrient] eq "R0"}]

  # Data pins with a single flop behind them, from left to right
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} continue
      set other
    }]
    if {[llength $loads] != 1 || ![string match *dfrbp* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x [[lindex $loads 0] getInst]]
  }

  # Rows on the pins' side beyond the halo, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$pins_below && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_below && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 2] {lindex $entry 1}]

  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x flop
    set width [[$flop getMaster] getWidth]
    set best {}
    foreach row $rows {
      if {![dict exists $rows_used $row]} {
        dict set rows_used $row {}
      }
      set x [free_x $row [expr {$pin_x - $width / 2}] $width]
      if {$x ne {} && ($best eq {} || abs($x + $width / 2 - $pin_x) < abs([lindex $best 0] + $width / 2 - $pin_x))} {
        set best [list $x $row]
      }
    }
    if {$best eq {}} {
      error "Placement: no room beside [$macro getName] for [$flop getName]"
    }
    lassign $best x row
    dict lappend rows_used $row [list $x [expr {$x + $width}]]
    $flop setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus LOCKED
    lappend capture_flops $flop
  }
}
puts "Placement: [llength $capture_flops] bank capture flops locked beside their data pins"

global_placement -timing_driven -density $place_density -overflow $place_overflow

# The capture flops may move again in legalization and repair
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage place
