# ----------------------------------------------------------------------------
# stitch_scan.tcl  New flops stitched into the nearest scan chain
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains of the release
# ----------------------------------------------------------------------------
# The chain file names flops without the escapes that the database puts
# before brackets.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set chains [dict create]
set clocks [dict create]
set stream [open $::env(START_CHAINS)]
foreach line [split [read $stream] \n] {
  if {$line eq {} || [string match #* $line]} {
    continue
  }
  lassign [split $line] chain clock position name
  dict set clocks $chain $clock
  dict lappend chains $chain [database_name $name]
}
close $stream

proc q_net {name} {
  return [[[$::block findInst $name] findITerm Q] getNet]
}

proc scan_in_net {chain} {
  return [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Removed flops
# ----------------------------------------------------------------------------
# A removed flop leaves its output net undriven, with only its chain
# successor's scan path on it: the next flop's scan data pin, or the buffers
# in front of it or in front of scan_out. Those pins move to the output net of
# the chain flop before it, so that every buffer on the path stays in place.
set removed 0
set stream [open $::env(ECO_DIR)/removed_flops.txt]
foreach line [split [read $stream] \n] {
  if {$line eq {}} {
    continue
  }
  lassign [split $line] name output_name
  set found 0
  dict for {chain members} $chains {
    set index [lsearch -exact $members [database_name $name]]
    if {$index < 0} {
      continue
    }
    set found 1
    set source [expr {$index == 0 ? [scan_in_net $chain] : [q_net [lindex $members [expr {$index - 1}]]]}]
    set output [$block findNet $output_name]
    if {$output eq "NULL"} {
      error "ECO: output net $output_name of removed flop $name is gone"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        error "ECO: output net $output_name of removed flop $name has a driver"
      }
      $iterm disconnect
      $iterm connect $source
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
    touch $source
    dict unset touched $output_name
    odb::dbNet_destroy $output
    dict set chains $chain [lreplace $members $index $index]
    incr removed
  }
  if {!$found} {
    error "ECO: removed flop $name is in no chain"
  }
}
close $stream

# Every flop of the chain file must still be in the database
dict for {chain members} $chains {
  foreach name $members {
    if {[$block findInst $name] eq "NULL"} {
      error "ECO: chain $chain names $name, which the database no longer has"
    }
  }
}

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------
# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

set chain_of [dict create]
dict for {chain members} $chains {
  foreach name $members {
    dict set chain_of $name $chain
  }
}

set new_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    lappend new_flops $inst
  }
}

# Each new flop follows the nearest chain flop of its clock, or comes just
# before it where that flop ends its chain, so that no chain gets a new end.
set inserted 0
foreach inst $new_flops {
  set name [$inst getName]
  set clock [clock_port $inst]
  lassign [$inst getLocation] x y
  set nearest {}
  dict for {chain members} $chains {
    if {[dict get $clocks $chain] ne $clock} {
      continue
    }
    foreach member $members {
      lassign [[$block findInst $member] getLocation] mx my
      set gap [expr {abs($mx - $x) + abs($my - $y)}]
      if {$nearest eq {} || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $chain $member]
      }
    }
  }
  if {$nearest eq {}} {
    error "ECO: no scan chain on clock '$clock' for $name"
  }
  lassign $nearest gap chain member
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $member]
  if {$index == [llength $members] - 1} {
    set index [expr {$index - 1}]
  }
  # The new flop takes the scan data of the flop after it, through whatever
  # buffers feed that pin, and feeds that pin itself.
  set after [[$block findInst [lindex $members [expr {$index + 1}]]] findITerm SCD]
  set link [$after getNet]

  set scan_data [$inst findITerm SCD]
  if {[$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
  }
  $scan_data connect $link
  touch $link
  $after disconnect
  $after connect [q_net $name]
  touch [q_net $name]
  dict set chains $chain [linsert $members [expr {$index + 1}] $name]
  dict set chain_of $name $chain
  incr inserted
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_DIR)/scan_chains.txt w]
puts $stream "# Generated by eco/stitch_scan.tcl: scan chains in shift order, first flop next to scan_in"
puts $stream "# chain clock position instance"
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $stream "$chain [dict get $clocks $chain] $position [string map {\\ {}} $name]"
    incr position
  }
}
close $stream

set stream [open $::env(ECO_DIR)/stitch_nets.txt w]
foreach net [lsort [dict keys $touched]] {
  puts $stream $net
}
close $stream

dict for {chain members} $chains {
  puts [format "Scan: chain %d on %-7s %5d flops" $chain [dict get $clocks $chain] [llength $members]]
}
puts "ECO: $inserted new flops stitched, $removed removed flops taken out of their chains"

save_stage stitch
