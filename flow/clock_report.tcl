# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay, skew and slew of the routed clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set table  $::env(CLOCK_TABLE)

# Limits in ns. The tree's targets of the settings hold at each corner, and
# a limit given on the command line takes the place of its target.
proc limit {name targets} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne {}} {
    if {![string is double -strict $::env($name)]} {
      error "Clocks: $name is not a number: $::env($name)"
    }
    return $::env($name)
  }
  if {$targets eq {}} {
    return {}
  }
  if {![dict exists $targets $::corner]} {
    error "Clocks: no target for corner $::corner in the settings"
  }
  return [dict get $targets $::corner]
}
set max_offset       [limit CLOCK_MAX_OFFSET $clock_offset_targets]
set max_capture_skew [limit CLOCK_MAX_CAPTURE_SKEW $capture_skew_targets]
set max_insertion    [limit CLOCK_MAX_INSERTION {}]
set max_slew         [limit CLOCK_MAX_SLEW $clock_slew_targets]

# ----------------------------------------------------------------------------
# Technology and one corner's libraries
# ----------------------------------------------------------------------------
# Only one corner is loaded, because with several the clock latencies of
# the corners mix in the reported arrivals.
set sram_corners [dict create $slow_corner $slow_corner typ_1p20V_25C typ_1p20V_25C \
                    $fast_corner $sram_fast_corner]
if {![dict exists $sram_corners $corner]} {
  error "Clocks: no libraries for corner $corner"
}
set sram_corner [dict get $sram_corners $corner]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_dir/lib/${bank_master}_$sram_corner.lib
read_liberty $sram_dir/lib/${buffer_master}_$sram_corner.lib
read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The nominal routed parasitics of the database, scaled for the corner
set spef_copy [corner_spef $::env(CLOCK_SPEF) $corner [file rootname $table]_parasitics]
read_spef $spef_copy
file delete $spef_copy

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/$mode.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {STA-[0-9]+\][^\n]*(not found|does nothing|no objects)} $sdc_messages line]} {
  error "Constraints: $line"
}

set failures {}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
set network_pins {}
set pin_names [dict create]
foreach pin [get_pins -hierarchical *] {
  set clock_pin [sta::is_clock $pin]
  if {$clock_pin} {
    lappend network_pins $pin
  }
  dict set pin_names [get_full_name $pin] $clock_pin
}
foreach port [get_ports *] {
  dict set pin_names [get_full_name $port] 0
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set pin_names [get_full_name $source] 1
  }
}
puts "Clocks: [llength $network_pins] pins in the clock network"
if {![llength $network_pins]} {
  error "Clocks: no pin in the clock network"
}

# A clock net without extracted wires would give arrivals without wire delay.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation line unannotated]} {
  error "Clocks: parasitic annotation report not understood"
}
set bare_clock_nets {}
foreach line [split $annotation \n] {
  # The report escapes the brackets of bus bits, and pin names have none.
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq {} || [string match Found* $name]} {
    continue
  }
  if {![dict exists $pin_names $name]} {
    error "Clocks: parasitic annotation names an unknown driver $name"
  }
  if {[dict get $pin_names $name]} {
    lappend bare_clock_nets $name
  }
}
puts "Clocks: $unannotated drivers without parasitics, [llength $bare_clock_nets] of them in the clock network"
if {[llength $bare_clock_nets]} {
  lappend failures "[llength $bare_clock_nets] clock drivers without parasitics: [lrange $bare_clock_nets 0 4]"
}

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
# The arrival of a sink is the rise at its clock pin, midway between the
# early and late arrival, less the time of the source edge. The tree holds
# inverters, so that rise may come from the clock's falling edge.
set edge_times [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![$clock is_propagated]} {
    lappend failures "clock $name is not propagated"
  }
  lassign [$clock waveform] rise fall
  dict set edge_times "$name ^" [sta::time_sta_ui $rise]
  dict set edge_times "$name v" [sta::time_sta_ui $fall]
}

proc rise_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set arrivals [dict create]
  foreach {line clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+)} $text] {
    if {$early eq "---" || $late eq "---"} {
      continue
    }
    if {[dict exists $arrivals $clock]} {
      error "Clocks: [get_full_name $pin] rises from both edges of $clock"
    }
    dict set arrivals $clock [expr {($early + $late) / 2.0 - [dict get $::edge_times "$clock $edge"]}]
  }
  return $arrivals
}

proc spread {pins} {
  set values [lsort -real [dict values $pins]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# {clock {pin arrival}} for the registers and for the macros
set registers [dict create]
set macros [dict create]
set register_pin_of [dict create]
set unclocked {}
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    continue
  }
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock arrival} $arrivals {
    dict set registers $clock [get_full_name $pin] $arrival
  }
  dict set register_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
}
foreach macro $macro_cells {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    set arrivals [rise_arrivals $pin]
    if {![dict size $arrivals]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock arrival} $arrivals {
      dict set macros $clock [get_full_name $pin] $arrival
    }
  }
}
puts "Clocks: [dict size $register_pin_of] registers, [llength $macro_cells] macros, [llength $unclocked] unclocked sink pins"
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] unclocked sink pins: [lrange $unclocked 0 4]"
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
# The bank capture flops are clocked behind their banks on purpose, since a
# bank's read data comes late in the cycle. They form a group of their own,
# and every other register forms the second. The tree builder clocks the
# macros early where that gives their read paths time, so they are listed
# with no skew target.
set capture_pins [dict create]
foreach macro [get_cells -filter "ref_name == $bank_master" *] {
  foreach endpoint [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
                      -endpoints_only -flat] {
    set cell [get_full_name [$endpoint instance]]
    if {[dict exists $register_pin_of $cell]} {
      dict set capture_pins [dict get $register_pin_of $cell] 1
    }
  }
}
puts "Clocks: [dict size $capture_pins] bank capture flops"
set capture_arrivals [dict create]
set other_arrivals [dict create]
dict for {clock pins} $registers {
  dict for {pin arrival} $pins {
    if {[dict exists $capture_pins $pin]} {
      dict set capture_arrivals $clock $pin $arrival
    } else {
      dict set other_arrivals $clock $pin $arrival
    }
  }
}

# ----------------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------------
# Each clock gate's registers form a group, and gates of one register array
# (names that differ only in their indices) form a family. A gate that
# clocks no register is a fault, since its subtree toggles for nothing.
set register_clock_pins [dict create]
dict for {clock pins} $registers {
  dict for {pin arrival} $pins {
    dict set register_clock_pins $pin $arrival
  }
}
set gated_pins [dict create]
set families [dict create]
set empty_gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ *gcp*" *] {
  set gate_name [get_full_name $gate]
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  set sinks [dict create]
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set name [get_full_name $endpoint]
    if {[dict exists $register_clock_pins $name]} {
      dict set sinks $name [dict get $register_clock_pins $name]
      dict set gated_pins $name 1
    }
  }
  if {![dict size $sinks]} {
    lappend empty_gates $gate_name
    continue
  }
  regsub -all {\[[0-9]+\]} $gate_name {[]} family
  lassign [spread $sinks] count least mean most
  dict lappend families $family [list $count $least $mean $most]
}
if {[llength $empty_gates]} {
  lappend failures "[llength $empty_gates] clock gates clock no register: [lrange $empty_gates 0 4]"
}
set ungated [dict create]
dict for {clock pins} $registers {
  dict for {pin arrival} $pins {
    if {![dict exists $gated_pins $pin]} {
      dict set ungated $clock $pin $arrival
    }
  }
}
puts "Clocks: [dict size $gated_pins] registers behind [expr {[llength [dict values $families]] ? [tcl::mathop::+ {*}[lmap f [dict values $families] {llength $f}]] : 0}] clock gates"

# ----------------------------------------------------------------------------
# Local skew on timed paths
# ----------------------------------------------------------------------------
# Taken on the worst setup path of each endpoint between two registers of one
# clock, as capture arrival less launch arrival.
set local_skew [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq {}} {
    continue
  }
  set capture [get_full_name [$capture_path pin]]
  set launch_cell [get_full_name [[get_property $path_end startpoint] instance]]
  if {![dict exists $register_pin_of $launch_cell]} {
    continue
  }
  set launch [dict get $register_pin_of $launch_cell]
  dict for {clock pins} $registers {
    if {![dict exists $pins $capture] || ![dict exists $pins $launch]} {
      continue
    }
    set skew [expr {[dict get $pins $capture] - [dict get $pins $launch]}]
    if {![dict exists $local_skew $clock] || abs($skew) > abs([lindex [dict get $local_skew $clock] 0])} {
      dict set local_skew $clock [list $skew $launch $capture]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
set slews {}
foreach pin $network_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "Clocks: no slew at [get_full_name $pin]"
  }
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst_slew [lindex $slews 0 0]

if {$max_slew eq {}} {
  error "Clocks: no transition limit for corner $corner"
}
set over_limit 0
foreach entry $slews {
  if {[lindex $entry 0] > $max_slew} {
    incr over_limit
  }
}
if {$over_limit} {
  lappend failures [format "clock slew %.3f ns at %s over the limit of %.3f ns, %d pins over it" \
    $worst_slew [lindex $slews 0 1] $max_slew $over_limit]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set lines {}
lappend lines "# Generated by flow/clock_report.tcl from $::env(IN_DB)"
lappend lines "# Mode $mode, corner $corner, extracted parasitics. Times are in ns. An arrival"
lappend lines "# is midway between early and late, from the source edge."
lappend lines ""
lappend lines [format "%-8s %-10s %6s %8s %8s %8s %8s" Clock Sinks Pins Min Mean Max Skew]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set summary_lines {}
foreach clock $clocks {
  if {![dict exists $registers $clock]} {
    lappend failures "clock $clock reaches no register with a propagated arrival"
    lappend lines [format "%-8s %-10s %6d" $clock registers 0]
    continue
  }
  lassign [spread [dict get $registers $clock]] count least mean most
  set skew [expr {$most - $least}]
  lappend lines [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock registers $count $least $mean $most $skew]
  set figures [format "registers %d min %.3f mean %.3f max %.3f skew %.3f" $count $least $mean $most $skew]
  set insertion $most
  if {[dict exists $macros $clock]} {
    lassign [spread [dict get $macros $clock]] count least mean most
    lappend lines [format "%-8s %-10s %6d %8.3f %8.3f %8.3f" $clock macros $count $least $mean $most]
    append figures [format ", macros %d min %.3f mean %.3f max %.3f" $count $least $mean $most]
    set insertion [expr {max($insertion, $most)}]
  }
  if {[dict exists $local_skew $clock]} {
    append figures [format ", local skew %.3f" [lindex [dict get $local_skew $clock] 0]]
  }
  # The registers other than the capture flops are held to their offset from
  # the mean arrival of all the clock's registers, from which port budgets
  # count, and the capture flops to their skew.
  set clock_mean [lindex [spread [dict get $registers $clock]] 2]
  foreach {group arrivals} [list sinks $other_arrivals capture $capture_arrivals] {
    if {![dict exists $arrivals $clock]} {
      continue
    }
    lassign [spread [dict get $arrivals $clock]] count least mean most
    set group_skew [expr {$most - $least}]
    set offset [expr {max($clock_mean - $least, $most - $clock_mean)}]
    set label [expr {$group eq "sinks" ? "other registers" : "bank capture"}]
    lappend lines [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock [lindex $label 0] $count $least $mean $most $group_skew]
    append figures [format ", %s %d skew %.3f offset %.3f" $label $count $group_skew $offset]
    if {$group eq "sinks" && $max_offset ne {} && $offset > $max_offset} {
      lappend failures [format "clock %s %s offset %.3f ns from the mean over the limit of %.3f ns" \
        $clock $label $offset $max_offset]
    }
    if {$group eq "capture" && $max_capture_skew ne {} && $group_skew > $max_capture_skew} {
      lappend failures [format "clock %s %s skew %.3f ns over the limit of %.3f ns" \
        $clock $label $group_skew $max_capture_skew]
    }
  }
  lappend summary_lines "$mode $corner $clock $figures"
  if {$max_insertion ne {} && $insertion > $max_insertion} {
    lappend failures [format "clock %s insertion delay %.3f ns over the limit of %.3f ns" $clock $insertion $max_insertion]
  }
}

lappend lines ""
lappend lines "Earliest and latest register clock pins of each group"
foreach clock $clocks {
  foreach {label arrivals} [list other $other_arrivals bank $capture_arrivals] {
    if {![dict exists $arrivals $clock]} {
      continue
    }
    set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $clock]]
    lappend lines [format "  %-8s %-6s earliest %8.3f %s" $clock $label [lindex $ranked 1] [lindex $ranked 0]]
    lappend lines [format "  %-8s %-6s latest   %8.3f %s" $clock $label [lindex $ranked end] [lindex $ranked end-1]]
  }
}

lappend lines ""
lappend lines "Gated groups: gates of a family, their registers, the earliest, mean and latest"
lappend lines "arrival over the family, and the largest skew inside one gate's group"
lappend lines [format "  %-56s %5s %6s %8s %8s %8s %8s" Family Gates Sinks Min Mean Max Skew]
foreach family [lsort [dict keys $families]] {
  set groups [dict get $families $family]
  set sinks 0
  set least 1e9
  set most -1e9
  set weighted 0.0
  set group_skew 0.0
  foreach group $groups {
    lassign $group count low mean high
    incr sinks $count
    set least [expr {min($least, $low)}]
    set most [expr {max($most, $high)}]
    set weighted [expr {$weighted + $count * $mean}]
    set group_skew [expr {max($group_skew, $high - $low)}]
  }
  lappend lines [format "  %-56s %5d %6d %8.3f %8.3f %8.3f %8.3f" $family [llength $groups] $sinks \
    $least [expr {$weighted / $sinks}] $most $group_skew]
  lappend summary_lines [format "%s %s gated %s gates %d sinks %d min %.3f max %.3f group skew %.3f" \
    $mode $corner $family [llength $groups] $sinks $least $most $group_skew]
}
dict for {clock pins} $ungated {
  lassign [spread $pins] count least mean most
  lappend lines [format "  %-56s %5s %6d %8.3f %8.3f %8.3f %8.3f" "$clock, ungated registers" - $count $least $mean \
    $most [expr {$most - $least}]]
  lappend summary_lines [format "%s %s %s ungated sinks %d min %.3f max %.3f skew %.3f" $mode $corner $clock \
    $count $least $most [expr {$most - $least}]]
}

lappend lines ""
lappend lines "Local skew, capture less launch, on the worst setup path of each endpoint"
foreach clock $clocks {
  if {[dict exists $local_skew $clock]} {
    lassign [dict get $local_skew $clock] skew launch capture
    lappend lines [format "  %-8s %8.3f from %s to %s" $clock $skew $launch $capture]
  } else {
    lappend lines [format "  %-8s no path between two of its registers" $clock]
  }
}

lappend lines ""
lappend lines [format "Clock slew: worst %.3f ns, %d of %d clock network pins over the limit of %.3f ns" \
  $worst_slew $over_limit [llength $slews] $max_slew]
foreach entry [lrange $slews 0 19] {
  lappend lines [format "  %8.3f %s" {*}$entry]
}
lappend summary_lines [format "%s %s clock slew worst %.3f, %d of %d pins over %.3f" $mode $corner \
  $worst_slew $over_limit [llength $slews] $max_slew]

lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
} else {
  lappend lines "PASS"
}

file mkdir [file dirname $table]
set handle [open $table w]
puts $handle [join $lines \n]
close $handle
if {[info exists ::env(CLOCK_SUMMARY)]} {
  set handle [open $::env(CLOCK_SUMMARY) a]
  puts $handle [join $summary_lines \n]
  close $handle
}
puts [join $lines \n]

if {[llength $failures]} {
  error "Clocks: [llength $failures] failures in $mode at $corner, first: [lindex $failures 0]"
}
puts "Clocks: $mode at $corner passed"
