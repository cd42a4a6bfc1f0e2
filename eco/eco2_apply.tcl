# ----------------------------------------------------------------------------
# eco2_apply.tcl  Edit list of the ECO applied to the database
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# Connections
# Spare gates and their tie nets are dont_touch, which the connection
# commands refuse, so the flag is taken off while a pin moves and put back.
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name not found"
  }
  return $net
}

set created 0
set moved 0
set edits [open $::env(ECO_EDITS)]
foreach line [split [read $edits] \n] {
  if {$line eq {} || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
      incr created
    }
    connect {
      lassign $fields - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO: instance $inst_name not found"
      }
      set iterm [$inst findITerm $pin_name]
      set net [eco_net $net_name]
      set old [$iterm getNet]
      set inst_flag [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {$old ne "NULL"} {
        set old_flag [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_flag
      }
      $iterm connect $net
      $inst setDoNotTouch $inst_flag
      incr moved
    }
    default {
      error "ECO: unknown edit $line"
    }
  }
}
close $edits
puts "ECO: $created nets created, $moved pins connected"

# Wires of the changed nets
# Every net whose pins changed loses its wiring and is routed again in full,
# so that no old wire touches a pin that now belongs to another net.
set destroyed 0
set kept_wires {}
if {[info exists ::env(ECO_KEEP_WIRES)]} {
  set kept_wires $::env(ECO_KEEP_WIRES)
}
set nets [open $::env(ECO_NETS)]
foreach name [split [string trim [read $nets]] \n] {
  if {$name in $kept_wires} {
    continue
  }
  set net [eco_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $nets
puts "ECO: wiring of $destroyed nets removed"

