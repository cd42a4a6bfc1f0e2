# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters on the planned sites
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Cluster cells
# ----------------------------------------------------------------------------
# Same order as scripts/spare_common.py, which sizes the footprint from it
set cluster_cells {}
foreach {kind master count} $spare_cluster {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind $master $index]
  }
}
lappend cluster_cells [list tielo $spare_tie_low 0] [list tiehi $spare_tie_high 0]

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "Spares: no master $name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Spares: port $name has no net"
  }
  return [$bterm getNet]
}
set clock_net  [port_net $scan_core_clock]
set enable_net [port_net $scan_enable_port]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The lower row of a site is the one whose origin lies half a footprint
# below its centre.
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) <= 1 && [$box xMin] <= $x && $x <= [$box xMax]} {
      return $row
    }
  }
  error "Spares: no row at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set sites_file [open $::env(SPARE_SITES)]
set sites {}
while {[gets $sites_file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq {}} {
    continue
  }
  lappend sites $line
}
close $sites_file
if {![llength $sites]} {
  error "Spares: $::env(SPARE_SITES) lists no site"
}

# Footprint, two rows of cells, each cell on the row shorter so far
set widths {0 0}
set slots {}
foreach cell $cluster_cells {
  set width [[master_of [lindex $cell 1]] getWidth]
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lappend slots [list $row [lindex $widths $row]]
  lset widths $row [expr {[lindex $widths $row] + $width}]
}
set footprint [tcl::mathfunc::max {*}$widths]

set counts [dict create]
set grouped 0
foreach site $sites {
  lassign $site cluster centre_x centre_y region
  set x0 [expr {round($centre_x * $dbu) - $footprint / 2}]
  set y0 [expr {round($centre_y * $dbu) - $row_height}]
  set rows [list [row_at $x0 $y0] [row_at $x0 [expr {$y0 + $row_height}]]]
  set origin [lindex [[lindex $rows 0] getOrigin] 0]
  set x0 [expr {$origin + (($x0 - $origin) / $site_width) * $site_width}]
  set group NULL
  if {$region ne "-"} {
    set group [$block findGroup $region]
    if {$group eq "NULL"} {
      error "Spares: no group for region $region"
    }
  }

  # Tie cells
  set low_net  [odb::dbNet_create $block spare_${cluster}_low]
  set high_net [odb::dbNet_create $block spare_${cluster}_high]

  foreach cell $cluster_cells slot $slots {
    lassign $cell kind master index
    lassign $slot row offset
    set suffix [expr {$kind in {tielo tiehi} ? {} : "_$index"}]
    set inst [odb::dbInst_create $block [master_of $master] spare_${cluster}_${kind}${suffix}]
    set row [lindex $rows $row]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + $offset}] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict incr counts $kind

    # Gate inputs and the flop's data go low, the flop's reset high. The
    # flop's clock comes from the clock port, its scan data and output are
    # left to stitching, and the tree builder must be free to take it.
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- $kind {
        tielo { if {$pin eq "L_LO"} { $iterm connect $low_net } }
        tiehi { if {$pin eq "L_HI"} { $iterm connect $high_net } }
        flop {
          switch -- $pin {
            D       { $iterm connect $low_net }
            RESET_B { $iterm connect $high_net }
            CLK     { $iterm connect $clock_net }
            SCE     { $iterm connect $enable_net }
          }
        }
        default {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low_net  setDoNotTouch 1
  $high_net setDoNotTouch 1
  if {$group ne "NULL"} {
    incr grouped
  }
}
global_connect

# Every tie net must have its driver
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1} {
    error "Spares: net [$net getName] has $drivers drivers"
  }
}

set summary {}
dict for {kind count} $counts {
  lappend summary "$count $kind"
}
puts "Spares: [llength $sites] clusters, $grouped of them in region groups, [join $summary {, }]"

estimate_parasitics -placement
report_design_area

save_stage spares
