# ----------------------------------------------------------------------------
# pdn.tcl  Power grid with macro straps and the ten supply taps
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x1  [expr {$die_width - $core_margin_x}]
set core_y1  [expr {$die_height - $core_margin_y}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal2 pairs repeat at an eighth of the south leg's height, so that a pair
# is centred at a quarter and at three quarters of it for the east taps.
set tm2_pair_pitch [expr {$notch_y0 / $tm2_pairs_per_leg}]
set tm2_pair_width [expr {2 * $tm2_strap_width + $tm2_strap_spacing}]
set tm2_offset [expr {$tm2_pair_pitch - ($tm2_strap_width + $tm2_strap_spacing) / 2.0 - $core_margin_y}]
set tm1_offset [expr {$tm1_strap_pitch / 4.0}]
set tm1_spacing [expr {$tm1_strap_pitch / 2.0 - $tm1_strap_width}]

define_pdn_grid -name core_grid -voltage_domains {CORE} -pins {TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
  -spacing $tm1_spacing -pitch $tm1_strap_pitch -offset $tm1_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width \
  -spacing $tm2_strap_spacing -pitch $tm2_pair_pitch -offset $tm2_offset

# North pair along the west leg's edge, for the three north taps
set north_offset [expr {$core_y1 - $core_margin_y - $macro_halo - $tm2_pair_width}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width \
  -spacing $tm2_strap_spacing -pitch $tm2_pair_pitch -offset $north_offset -number_of_straps 1

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Metal5 straps cross the macros' upright Metal4 supply pins and carry them
# up to TopMetal1. The symbol buffer takes a second set of straps halfway
# between the first, with the first left where it is. Its VDD cuts at the
# lowest crossing, which carry the current into the macro's pins, came to
# 1.02 times the allowed density at the fast corner. Straps twice as wide
# raised that to 1.14, since the larger cut array drew more of the macro's
# current, and the second set of straps took it to 0.73.
define_pdn_grid -name macro_grid -macro -cells [list $bank_master] -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}] \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name buffer_grid -macro -cells [list $buffer_master] -orient {R0 MX} -grid_over_boundary
foreach offset [list [expr {$macro_strap_pitch / 4.0}] [expr {$macro_strap_pitch / 2.0}]] {
  add_pdn_stripe -grid buffer_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $offset \
    -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
}
add_pdn_connect -grid buffer_grid -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_grid -layers {Metal5 TopMetal1}

# The notch's routing blockages keep every strap and via out of it.
pdngen

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# Three pairs on the north edge of the west leg, two on the east edge of the
# south leg. Each tap lands on the TopMetal2 strap of its net nearest the
# target and is written for the sign-off configuration.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
proc strap_at {net_name x y} {
  set best {}
  set best_distance 1e30
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::tm2} {
        continue
      }
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($centre - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $centre
      }
    }
  }
  if {$best eq {}} {
    error "Power grid: no TopMetal2 strap of $net_name at x [expr {$x / $::dbu}]"
  }
  return [expr {$best / double($::dbu)}]
}

set west_leg [expr {$die_width - $notch_width}]
set east_x [expr {$core_x1 - $tm2_strap_width / 2.0}]
set taps {}
foreach share {0.1667 0.5 0.8333} {
  set x [expr {round($west_leg * $share * 100) / 100.0}]
  lappend taps [list $x $die_height]
}
foreach share {0.25 0.75} {
  lappend taps [list $east_x [expr {$notch_y0 * $share}]]
}

set tap_file [open $flow_dir/power_taps.toml w]
puts $tap_file "# Generated by flow/pdn.tcl: supply taps on TopMetal2, for \[power\] sources"
foreach net_name {VDD VSS} {
  set points {}
  foreach tap $taps {
    lassign $tap x y
    set strap_y [strap_at $net_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    lappend points [format {["TopMetal2", %.2f, %.2f]} $x $strap_y]
    puts [format "Power grid: %s tap at (%.2f, %.2f)" $net_name $x $strap_y]
  }
  puts $tap_file "sources.$net_name = \[[join $points {, }]\]"
}
close $tap_file

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
