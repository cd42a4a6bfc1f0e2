# ----------------------------------------------------------------------------
# route_cells.tcl  Incremental routing of the nets that the ECO touched
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]

# Nets named by the import and the stitch steps
set names {}
foreach list [split $::env(ECO_NETS)] {
  set stream [open $list]
  foreach line [split [read $stream] \n] {
    if {$line ne {}} {
      lappend names $line
    }
  }
  close $stream
}
set names [lsort -unique $names]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The edits were made in earlier sessions, so each touched net is made an
# edit of this session: its old wire goes and one of its pins is joined
# again, which has the global router route it anew.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# A net that a later step removed has no wire left to route.
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne {}} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO: $rerouted nets routed again"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set drc_report $flow_dir/route_drc.rpt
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
puts "Routing: $violations violations after routing the new nets"

# The routed parasitics for repair are extracted from the DEF of this stage.
save_stage route
