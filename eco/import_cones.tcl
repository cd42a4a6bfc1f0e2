# ----------------------------------------------------------------------------
# import_cones.tcl  Changed cones brought into the routed database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_master_of $scan_flop_map

# Cone records, one to a line with tab-separated fields
set records {}
set stream [open $::env(ECO_CONES)]
foreach line [split [read $stream] \n] {
  if {$line ne {} && ![string match #* $line]} {
    lappend records [split $line \t]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

# The net that loads of an input port take: the port buffer's output where
# the port has one.
proc port_source {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# The nets that carry the same signal as a net through its buffer tree, clock
# and port nets left out.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies] && $index < 4000} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        set copy [$out getNet]
        if {[$out isOutputSignal] && $copy ne "NULL" && [$copy getSigType] eq "SIGNAL" && ![llength [$copy getBTerms]]} {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

# ----------------------------------------------------------------------------
# Estimated places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the database cells that its record
# names and then moves to the mean of its neighbours, new ones included. The
# places only choose the nearest copy of a signal here; placement follows.
set new_cells {}
set anchors [dict create]
set members [dict create]
foreach record $records {
  lassign $record kind name
  switch $kind {
    cell - register {
      lappend new_cells $name
      dict set anchors $name {}
    }
  }
}
foreach record $records {
  set kind [lindex $record 0]
  if {$kind ni {pin endpoint}} {
    continue
  }
  lassign $record kind name pin source
  set fields [lrange $record 4 end]
  set owner [expr {$kind eq "pin" ? $name : {}}]
  set fixed {}
  if {$kind eq "endpoint"} {
    set fixed [center [find_instance $name]]
  }
  switch $source {
    new {
      dict lappend members [lindex $fields 0] [list $owner $fixed]
    }
    database {
      if {$owner ne {}} {
        dict lappend anchors $owner [center [find_instance [lindex $fields 0]]]
      }
    }
    port {
      if {$owner ne {}} {
        dict lappend anchors $owner [center [[driver_of [port_source [lindex $fields 0]]] getInst]]
      }
    }
  }
}
set die [$block getDieArea]
set die_center [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set place [dict create]
foreach name $new_cells {
  dict set place $name $die_center
}
for {set round 0} {$round < 40} {incr round} {
  set points [dict create]
  foreach name $new_cells {
    dict set points $name [dict get $anchors $name]
  }
  dict for {net list} $members {
    foreach member $list {
      lassign $member owner fixed
      if {$owner eq {}} {
        continue
      }
      foreach other $list {
        lassign $other other_owner other_fixed
        if {$other_owner eq $owner} {
          continue
        }
        dict lappend points $owner [expr {$other_owner eq {} ? $other_fixed : [dict get $place $other_owner]}]
      }
    }
  }
  foreach name $new_cells {
    set list [dict get $points $name]
    if {[llength $list]} {
      set x 0.0
      set y 0.0
      foreach point $list {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $name [list [expr {round($x / [llength $list])}] [expr {round($y / [llength $list])}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Nets of the records
# ----------------------------------------------------------------------------
set touched [dict create]
set lost_loads {}
set tie_count 0

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# The net for a record's source fields, for a load at the given place
proc source_net {fields at} {
  set fields [lassign $fields kind]
  switch $kind {
    new {
      set net [$::block findNet [lindex $fields 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $fields 0]]
      }
      return $net
    }
    port {
      return [port_source [lindex $fields 0]]
    }
    tie {
      set master [expr {[lindex $fields 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin    [expr {[lindex $fields 0] ? "L_HI" : "L_LO"}]
      set name "eco1_tie_[incr ::tie_count]"
      set tie [odb::dbInst_create $::block [$::db findMaster $master] $name]
      set net [odb::dbNet_create $::block "eco1_net_tie_$::tie_count"]
      [$tie findITerm $pin] connect $net
      dict set ::place $name $at
      lappend ::new_cells $name
      return $net
    }
    database {
      set best {}
      foreach {name pin} $fields {
        set iterm [[find_instance $name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach copy [buffered_copies [$iterm getNet]] {
          set gap [distance [center [[driver_of $copy] getInst]] $at]
          if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $copy]
          }
        }
      }
      if {$best eq {}} {
        error "ECO: no database net for $fields"
      }
      return [lindex $best 1]
    }
  }
  error "ECO: unknown source $kind"
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::lost_loads [$old getName]
    touch $old
  }
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------
# The scan stitch later joins each removed flop's chain neighbours through
# the output net that it leaves undriven, so that net's name is kept.
set removed 0
set removed_stream [open $::env(ECO_DIR)/removed_flops.txt w]
foreach record $records {
  lassign $record kind name
  if {$kind ne "remove"} {
    continue
  }
  set inst [find_instance $name]
  set output [[$inst findITerm Q] getNet]
  puts $removed_stream "[string map {\\ {}} [$inst getName]] [expr {$output eq {NULL} ? {-} : [$output getName]}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$iterm isInputSignal]} {
        lappend lost_loads [$net getName]
      }
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
close $removed_stream

# ----------------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------------
set gates 0
set registers {}
foreach record $records {
  lassign $record kind name master
  if {$kind ni {cell register}} {
    continue
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: instance $name is already in the database"
  }
  if {$kind eq "register"} {
    if {![info exists scan_master_of($master)]} {
      error "ECO: register $name has no scan twin of $master"
    }
    set master $scan_master_of($master)
    lappend registers $name
  } else {
    incr gates
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  odb::dbInst_create $block $cell $name
}

foreach record $records {
  lassign $record kind name pin
  if {$kind ne "pin"} {
    continue
  }
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  join_pin $iterm [source_net [lrange $record 3 end] [dict get $place $name]]
}

# ----------------------------------------------------------------------------
# Scan enable and clocks of the new registers
# ----------------------------------------------------------------------------
# Scan enable comes from the nearest scan flop's own branch. A clock comes
# from the nearest leaf of its clock or clock gate that still has room below
# the tree's cluster size, or else from the nearest leaf.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst getName] ni $registers} {
    lappend scan_flops $inst
  }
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

set leaves [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [clock_root $net]]
  }
}

foreach name $registers {
  set at [dict get $place $name]
  set nearest {}
  foreach inst $scan_flops {
    set gap [distance [center $inst] $at]
    if {$nearest eq {} || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $inst]
    }
  }
  join_pin [[find_instance $name] findITerm SCE] [[[lindex $nearest 1] findITerm SCE] getNet]
}

set reclocked 0
foreach record $records {
  lassign $record kind name pin
  if {$kind ne "clock"} {
    continue
  }
  set root [lrange $record 3 end]
  set at [center [find_instance $name]]
  if {[dict exists $place $name]} {
    set at [dict get $place $name]
  }
  set best {}
  dict for {leaf entry} $leaves {
    lassign $entry net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set full [expr {[llength [$net getITerms]] - 1 >= $cts_cluster_size}]
    set gap [expr {[distance [center [[driver_of $net] getInst]] $at] + ($full ? 1e12 : 0)}]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq {}} {
    error "ECO: no clock leaf of $root for $name"
  }
  join_pin [[find_instance $name] findITerm $pin] [lindex $best 1]
  if {$name ni $registers} {
    incr reclocked
  }
}

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
set endpoints 0
foreach record $records {
  lassign $record kind name pin
  switch $kind {
    endpoint {
      set inst [find_instance $name]
      join_pin [$inst findITerm $pin] [source_net [lrange $record 3 end] [center $inst]]
      incr endpoints
    }
    open {
      set iterm [[find_instance $name] findITerm $pin]
      lappend lost_loads [[$iterm getNet] getName]
      touch [$iterm getNet]
      $iterm disconnect
      incr endpoints
    }
    output {
      # An output port keeps its port buffer, whose input is reconnected.
      set bterm [$block findBTerm $name]
      set driver [driver_of [$bterm getNet]]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        join_pin [$inst findITerm A] [source_net [lrange $record 2 end] [center $inst]]
      } else {
        set net [source_net [lrange $record 2 end] $die_center]
        touch [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        touch $net
      }
      incr endpoints
    }
  }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# A gate whose outputs no longer drive anything goes, and then the gates
# before it, until none is left. Registers, clock gates, macros, port buffers
# and cells without outputs stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]
      || [string match sg13g2_*lgcp* $name]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return [expr {$outputs > 0}]
}

set swept 0
set destroyed_nets 0
while {[llength $lost_loads]} {
  set net [$block findNet [lindex $lost_loads end]]
  set lost_loads [lrange $lost_loads 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [sweepable [$driver getInst]]} {
    set inst [$driver getInst]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend lost_loads [$other getName]
        touch $other
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    foreach other $outputs {
      if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
        dict unset touched [$other getName]
        odb::dbNet_destroy $other
        incr destroyed_nets
      }
    }
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_DIR)/import_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream

puts "ECO: $gates gates, [llength $registers] registers and $tie_count tie cells added"
puts "ECO: $removed registers removed, $swept cells swept with $destroyed_nets nets"
puts "ECO: $endpoints endpoints reconnected, $reclocked existing registers given another clock"
puts "ECO: [dict size $touched] nets touched"

save_stage import
