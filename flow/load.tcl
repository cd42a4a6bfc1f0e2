# ----------------------------------------------------------------------------
# load.tcl  Settings, technology and libraries for every stage
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# Options of the layout tool beyond OpenROAD's commands come from a hook
# file of the tool, and are left out without it.
proc clock_tree_options {} {
  return {}
}
proc setup_repair_options {} {
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne {}} {
  source $::env(LAYOUT_HOOKS)
}

set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef

# A stage that repairs hold sets timing_corners to {slow fast} before this
# file, and gets both corners' libraries.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  set corner_names [dict create slow [list $slow_corner $slow_corner] fast [list $fast_corner $sram_fast_corner]]
  foreach corner $timing_corners {
    lassign [dict get $corner_names $corner] cell_corner sram_corner
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty -corner $corner $platform_dir/lib/${bank_master}_$sram_corner.lib
    read_liberty -corner $corner $sram_dir/lib/${buffer_master}_$sram_corner.lib
  }
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
  read_liberty $platform_dir/lib/${bank_master}_$slow_corner.lib
  read_liberty $sram_dir/lib/${buffer_master}_$slow_corner.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  set die [[ord::get_db_block] getDieArea]
  set die_height [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# A constraint that matches nothing stops the stage
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {STA-[0-9]+\][^\n]*(not found|does nothing|no objects)} $sdc_messages line]} {
  error "Constraints: $line"
}

# Notch at the north-east corner, once the outline is known
proc set_notch {} {
  set ::notch_width  [expr {$::die_width / 3.0}]
  set ::notch_height [expr {$::die_height / 2.0}]
  set ::notch_x0     [expr {$::die_width - $::notch_width}]
  set ::notch_y0     [expr {$::die_height - $::notch_height}]
}
if {[info exists die_height]} {
  set_notch
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal $signal_layers
}

# Stops the stage on an unconstrained endpoint or any other gap in the constraints
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set gaps [sta::redirect_string_end]
  if {[string trim $gaps] ne {}} {
    puts $gaps
    error "Constraints: check_setup found gaps"
  }
  puts "Constraints: check_setup clean"
}

# Notch pins stand half a micron off the notch, and the strip between a pin
# and the notch must stay empty on the pin's layer, so that the neighbour's
# wire reaches the pin there. The router once closed a pin's own net with a
# jog in that strip, so detailed routing runs with an obstruction over each
# strip, which is removed again before the database is written. It stands a
# spacing off the pin, which leaves no room for a wire in between.
proc guard_notch_strips {guard} {
  set block [ord::get_db_block]
  if {!$guard} {
    foreach obstruction $::notch_guards {
      odb::dbObstruction_destroy $obstruction
    }
    puts "Routing: [llength $::notch_guards] notch pin strips opened again"
    set ::notch_guards {}
    return
  }
  set ::notch_guards {}
  set reach [expr {round($::pin_depth * [$block getDbUnitsPerMicron])}]
  set nx0 [expr {round($::notch_x0 * [$block getDbUnitsPerMicron])}]
  set ny0 [expr {round($::notch_y0 * [$block getDbUnitsPerMicron])}]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        if {[$box yMax] <= $ny0 && $ny0 - [$box yMax] < $reach && [$box xMin] >= $nx0} {
          lappend ::notch_guards [odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] - $spacing}] [expr {[$box yMax] + $spacing}] [expr {[$box xMax] + $spacing}] $ny0]
        } elseif {[$box xMax] <= $nx0 && $nx0 - [$box xMax] < $reach && [$box yMin] >= $ny0} {
          lappend ::notch_guards [odb::dbObstruction_create $block $layer \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMin] - $spacing}] $nx0 [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  puts "Routing: [llength $::notch_guards] notch pin strips guarded"
}

# Writes the stage's database and its DEF
proc save_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Prints the worst setup and hold slack, and the negative total, at each
# corner, and returns them by corner and check.
proc report_corner_timing {} {
  set results [dict create]
  foreach corner $::timing_corners {
    set figures {}
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [$path_end slack] * 1e9}]
      }
      if {$worst eq {}} {
        error "Timing: no $check path at corner $corner"
      }
      lappend figures [format "%s WNS %.3f TNS %.3f" $check $worst $total]
      dict set results $corner $check [list $worst $total]
    }
    puts "Timing: $corner [join $figures {, }]"
  }
  return $results
}

# Annotates each timing corner with its own scaled copy of the nominal
# routed parasitics. The copies are written to a folder of the session and
# removed once read, since sessions of several modes may run side by side.
proc read_routed {spef folder} {
  file mkdir $folder
  set library_corners [dict create slow $::slow_corner fast $::fast_corner]
  foreach corner $::timing_corners {
    set copy [corner_spef $spef [dict get $library_corners $corner] $folder]
    read_spef -corner $corner $copy
    file delete $copy
  }
}
