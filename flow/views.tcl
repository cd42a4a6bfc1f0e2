# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set views_dir      $::env(VIEWS_DIR)
set typical_corner typ_1p20V_25C
set modes          {func shift bist}
set model_mode     func

# One session writes the abstract, the netlist and the constraints, and one
# session for each corner its parasitics and timing model. With several
# corners loaded, the fast model would take the slow corner's delays.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set corners [list $slow_corner $typical_corner $fast_corner]
if {$view_corner ne "" && $view_corner ni $corners} {
  error "Views: VIEW_CORNER is $view_corner, not one of $corners"
}
set check_only [expr {[info exists ::env(VIEWS_CHECK_ONLY)] && $::env(VIEWS_CHECK_ONLY)}]

# ----------------------------------------------------------------------------
# Technology, cells and design
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef

# The constraints need a library of some corner, and the slow one serves.
set cell_corner [expr {$view_corner eq "" ? $slow_corner : $view_corner}]
set sram_corner [expr {$cell_corner eq $fast_corner ? $sram_fast_corner : $cell_corner}]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform_dir/lib/${bank_master}_$sram_corner.lib
read_liberty $sram_dir/lib/${buffer_master}_$sram_corner.lib

read_db $::env(IN_DB)
set block [ord::get_db_block]

# A net that bears a port's name but is not on that port is renamed, so that
# the netlist, SPEF and SDC call it alike. The netlist writer would rename
# it alone, and a SPEF reader would then put its parasitics on the port's net.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$net getName] ne [[$bterm getNet] getName]} {
    set name [$net getName]
    $net rename net_[regsub -all {[^A-Za-z0-9]} $name _]
    puts "Views: net $name renamed [$net getName], since it is not on port $name"
  }
}

# ----------------------------------------------------------------------------
# Output checks
# ----------------------------------------------------------------------------
proc read_view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "Views: $path is missing or empty"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc port_names {kind} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {$kind eq "all" || [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc report_missing {path what missing} {
  if {[llength $missing]} {
    error "Views: $path lacks [llength $missing] $what, first [lrange $missing 0 4]"
  }
}

proc check_lef {path} {
  set text [read_view $path]
  if {![regexp -line {^\s*MACRO\s+douala_peq\s*$} $text]} {
    error "Views: $path has no MACRO douala_peq"
  }
  set pins {}
  foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {
    dict set pins $name 1
  }
  set missing {}
  foreach port [port_names all] {
    if {![dict exists $pins $port]} {
      lappend missing $port
    }
  }
  report_missing $path "ports as PIN" $missing
  puts "Views: $path has all [llength [port_names all]] ports as PIN"
}

proc check_liberty {path} {
  set text [read_view $path]
  set pins {}
  foreach {line name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    dict set pins [string map {\\ {}} $name] 1
  }
  foreach {line name} [regexp -all -inline {\mbus\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    dict set buses $name 1
  }
  set missing {}
  foreach port [port_names signal] {
    if {[dict exists $pins $port]} continue
    if {[regexp {^(.*)\[\d+\]$} $port -> base] && [info exists buses] && [dict exists $buses $base]} continue
    lappend missing $port
  }
  report_missing $path "ports as pin or bus" $missing
  if {![regexp {\mcell\s*\(\s*"?douala_peq"?\s*\)} $text]} {
    error "Views: $path has no cell douala_peq"
  }
  puts "Views: $path has all [llength [port_names signal]] signal ports"
}

proc check_spef {path} {
  set count [regexp -all -line {^\*D_NET\s} [read_view $path]]
  if {$count == 0} {
    error "Views: $path has no *D_NET"
  }
  puts "Views: $path has $count *D_NET"
}

proc check_verilog {path physical_cells} {
  set text [read_view $path]
  if {![regexp -line {^\s*module\s+douala_peq\M} $text]} {
    error "Views: $path has no module douala_peq"
  }
  foreach cell $physical_cells {
    if {[regexp -line "^\\s*$cell\\s" $text]} {
      error "Views: $path still holds $cell"
    }
  }
  puts "Views: $path holds module douala_peq without physical-only cells"
}

proc check_sdc {path} {
  if {![regexp -line {^\s*create_clock\s} [read_view $path]]} {
    error "Views: $path creates no clock"
  }
  puts "Views: $path creates its clocks"
}

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
set lef_file       $views_dir/$design.lef
set netlist_file   $views_dir/$design.v
set model_sdc      $views_dir/${design}_${model_mode}_undriven.sdc
set decap_cells    [lmap cell [get_lib_cells sg13g2_decap_*] { get_name $cell }]
set physical_cells [lsort -unique [concat $fill_cells $decap_cells]]

if {$view_corner eq "" && !$check_only} {
  file mkdir $views_dir
  write_abstract_lef $lef_file
  write_verilog -remove_cells $physical_cells $netlist_file

  # Port budgets count from the built tree's mean arrival.
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $views_dir/${design}_$mode.sdc
  }

  # The timing model is written without the ports' driving cell, which
  # would otherwise be counted into every arc from an input.
  set source [open $views_dir/${design}_$model_mode.sdc]
  set target [open $model_sdc w]
  puts $target "# Generated by flow/views.tcl from ${design}_$model_mode.sdc, without set_driving_cell"
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

if {$view_corner eq ""} {
  check_lef $lef_file
  check_verilog $netlist_file $physical_cells
  foreach mode $modes {
    check_sdc $views_dir/${design}_$mode.sdc
  }
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------
set spef_file    $views_dir/${design}_$view_corner.spef
set liberty_file $views_dir/${design}_$view_corner.lib

if {$view_corner ne "" && !$check_only} {
  read_sdc $model_sdc
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  write_timing_model -library_name ${design}_$view_corner -cell_name $design $liberty_file
}

if {$view_corner ne ""} {
  check_spef $spef_file
  check_liberty $liberty_file
}
