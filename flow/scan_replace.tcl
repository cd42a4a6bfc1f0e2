# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap every flop for its scan twin
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_master_of $scan_flop_map

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "Scan: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The instance is made again under its own name with the scan master, since
# the scan flop has two more pins than the plain one. The scan data pin stays
# open until the chains are stitched.
set swapped 0
array set count {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists scan_master_of($old_master)]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set new_master [$db findMaster $scan_master_of($old_master)]
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr count($old_master)
  incr swapped
}
global_connect

foreach master [lsort [array names count]] {
  puts [format "Scan: %6d %s -> %s" $count($master) $master $scan_master_of($master)]
}
puts "Scan: $swapped flops swapped"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match {sg13g2_dl[hl]*} $master]} {
    lappend plain $master
  }
}
puts "Scan: sequential cells left without scan: [llength $plain] ([lsort -unique $plain])"

save_stage scan
