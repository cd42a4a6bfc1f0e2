# ----------------------------------------------------------------------------
# eco2_route.tcl  Changed nets routed below the held layers
# ----------------------------------------------------------------------------
# A scratch session on the start DEF. Clock nets and every net with wiring
# on a held layer become special nets, whose wiring the router only avoids.
# The edits follow inside an incremental global route, and detailed routing
# may then move the changed nets and their neighbours on Metal1 to Metal4
# alone. The splice takes the routed nets from this session's DEF.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

set changed [dict create]
set nets [open $::env(ECO_NETS)]
foreach name [split [string trim [read $nets]] \n] {
  dict set changed $name 1
}
close $nets

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held_layers {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]

proc held_wiring {wire} {
  set shapes {}
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set bounds [$via getBBox]
      lappend shapes [list via $via [expr {[$::shape xMin] - [$bounds xMin]}] [expr {[$::shape yMin] - [$bounds yMin]}] \
        [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      lappend shapes [list rect [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] \
        [[$::shape getTechLayer] getName]]
    }
  }
  return $shapes
}

set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set shapes [held_wiring $wire]
  set hold [expr {[$net getSigType] eq "CLOCK"}]
  foreach item $shapes {
    if {[lindex $item end] in $held_layers || ([lindex $item 0] eq "via" && [lindex $item end-1] in $held_layers)} {
      set hold 1
      break
    }
  }
  if {!$hold} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "Routing: [llength $held_nets] clock nets and nets on held layers held as $held_shapes special shapes"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal1-Metal4
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source [file join [file dirname [info script]] eco2_apply.tcl]

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set drc_report $eco_dir/route_drc.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $drc_report -verbose 1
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
puts "Routing: $violations violations after the changed nets' route"

# The held nets go back to the splice from the start DEF, so their special
# copies are dropped here.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set listing [open $eco_dir/held_nets.txt w]
foreach net $held_nets {
  puts $listing [$net getName]
}
close $listing
write_def $eco_dir/route_scratch.def
if {$violations} {
  error "Routing: the changed nets left $violations violations"
}
