# ----------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, macros, lane regions and pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks   [macros_of $bank_master]
set buffers [macros_of $buffer_master]
if {[llength $banks] != 12} {
  error "Floorplan: expected 12 banks of $bank_master, found [llength $banks]"
}
if {![dict exists $outline_heights [llength $buffers]]} {
  error "Floorplan: no outline for [llength $buffers] symbol buffers"
}
set die_height [dict get $outline_heights [llength $buffers]]
set_notch

set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]

# Tracks on the cell grid: 0.48 um across, 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

puts [format "Floorplan: die %.2f x %.2f, notch %.2f x %.2f from (%.2f, %.2f)" \
  $die_width $die_height $notch_width $notch_height $notch_x0 $notch_y0]

# ----------------------------------------------------------------------------
# Bank array
# ----------------------------------------------------------------------------
# Pairs face each other across a channel: bank below MX, bank above R0.

set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_w [expr {[$bank_master_db getWidth]  / double($dbu)}]
set bank_h [expr {[$bank_master_db getHeight] / double($dbu)}]
set buffer_master_db [[ord::get_db] findMaster $buffer_master]
set buffer_w [expr {[$buffer_master_db getWidth]  / double($dbu)}]
set buffer_h [expr {[$buffer_master_db getHeight] / double($dbu)}]

set column_x [list \
  [snap $bank_array_x 0.48] \
  [snap [expr {$bank_array_x + $bank_w + 2 * $macro_halo + $post_channel_width}] 0.48]]
set pair_pitch [expr {2 * $bank_h + $bank_channel_height + $bank_pair_gap}]
set bank_array_height [expr {3 * $pair_pitch - $bank_pair_gap}]

# The array stands at the south or north edge of the west leg, at the same
# distance from the die's edge.
if {$bank_array_edge eq "north"} {
  set bank_array_y0 [snap [expr {$die_height - $bank_array_y - $bank_array_height}] 0.01]
} else {
  set bank_array_y0 $bank_array_y
}

set bank 0
foreach name $banks {
  set pair   [expr {$bank / 4}]
  set above  [expr {($bank / 2) % 2}]
  set column [expr {$bank % 2}]
  set y [expr {$bank_array_y0 + $pair * $pair_pitch + $above * ($bank_h + $bank_channel_height)}]
  set orient [expr {$above ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] [snap $y 0.01]] \
    -orientation $orient -exact
  incr bank
}
set bank_array_top [expr {$bank_array_y0 + $bank_array_height}]
puts [format "Floorplan: bank array from y %.2f to %.2f" $bank_array_y0 $bank_array_top]

# ----------------------------------------------------------------------------
# Symbol buffers
# ----------------------------------------------------------------------------
# A lane sits beside the notch's west edge above the bank array, in the south
# leg below the notch, or in the band below a northern bank array, under the
# east column. Its buffer turns its pins towards it. The slots for each lane
# count are in the settings.
set buffer_w_slot(west)  [snap [expr {$notch_x0 - $macro_halo - $buffer_w}] 0.48]
set buffer_y_slot(west)  [snap [expr {$bank_array_top + 2 * $macro_halo}] 0.01]
set buffer_o_slot(west)  MX
set buffer_w_slot(south) [snap [expr {$core_x1 - $macro_halo - $buffer_w}] 0.48]
set buffer_y_slot(south) [snap [expr {$notch_y0 - $macro_halo - $buffer_h}] 0.01]
set buffer_o_slot(south) R0
set buffer_w_slot(band)  [snap [expr {[lindex $column_x 1] + $bank_w - $buffer_w}] 0.48]
set buffer_y_slot(band)  [snap [expr {$bank_array_y0 - 2 * $macro_halo - $buffer_h}] 0.01]
set buffer_o_slot(band)  R0
if {![dict exists $lane_slots [llength $buffers]]} {
  error "Floorplan: no lane slots for [llength $buffers] symbol buffers"
}
set slots [dict get $lane_slots [llength $buffers]]
foreach name $buffers slot $slots {
  place_macro -macro_name $name -location [list $buffer_w_slot($slot) $buffer_y_slot($slot)] \
    -orientation $buffer_o_slot($slot) -exact
}
puts "Floorplan: lane slots $slots"

# ----------------------------------------------------------------------------
# Halos and notch keep-out
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows that reach into the notch end at its west edge. So does the row below
# it, whose upper rail would lie on the edge of the notch's blockage.
set notch_box [list [dbu $notch_x0] [dbu $notch_y0] [dbu $die_width] [dbu $die_height]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $notch_box 1] || [$box xMax] <= [lindex $notch_box 0]} {
    continue
  }
  set row_site   [$row getSite]
  set row_name   [$row getName]
  set origin     [$row getOrigin]
  set orient     [$row getOrient]
  set spacing    [$row getSpacing]
  set keep_sites [expr {([lindex $notch_box 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$keep_sites > 0} {
    odb::dbRow_create $block $row_name $row_site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $keep_sites $spacing
  }
}

odb::dbBlockage_create $block {*}$notch_box

# Beside a northern bank array the strip between its east column and the
# notch takes no cells, so that no symbol path or buffer net is drawn into it.
if {$bank_array_edge eq "north"} {
  set strip_x0 [expr {[lindex $column_x 1] + $bank_w + $macro_halo}]
  set strip_y0 [expr {$bank_array_y0 - $macro_halo}]
  odb::dbBlockage_create $block [dbu $strip_x0] [dbu $strip_y0] [dbu $notch_x0] [dbu $die_height]
  puts [format "Floorplan: link strip blocked from (%.1f %.1f) to (%.1f %.1f)" \
    $strip_x0 $strip_y0 $notch_x0 $die_height]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------
# Each lane is held in an exclusive region beside its buffer, sized from its
# cell area with scan flops counted at their scan size. Patterns match the
# hierarchical names without the escapes of the netlist.
array set scan_master_of $scan_flop_map
proc cell_area {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::scan_master_of($name)]} {
    set master [[ord::get_db] findMaster $::scan_master_of($name)]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set lane_boxes {}
set lane_count [llength $buffers]
for {set lane 0} {$lane < [expr {min($lane_count, 2)}]} {incr lane} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern [lindex $lane_patterns $lane] {
      if {[string match $pattern $name]} {
        lappend members $inst
        set area [expr {$area + [cell_area $inst]}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    if {[info exists ::env(BRINGUP)]} {
      puts "Floorplan: no cells for lane $lane in this netlist"
      continue
    }
    error "Floorplan: no cell matches the patterns of lane $lane"
  }
  set region_area [expr {$area / $lane_region_density}]
  if {[lindex $slots $lane] eq "west"} {
    set x1 $notch_x0
    set y0 [expr {$buffer_y_slot(west) + $buffer_h + $macro_halo + $capture_band_height}]
    set height [expr {$core_y1 - $y0}]
    set width [expr {max($lane_region_width, $region_area / $height)}]
    set x0 [expr {$x1 - $width}]
    set y1 [expr {min($core_y1, $y0 + $region_area / $width)}]
  } else {
    set slot [lindex $slots $lane]
    set x1 [expr {$slot eq "band" ? $buffer_w_slot(band) + $buffer_w + $band_lane_offset : $core_x1}]
    set y1 [expr {$buffer_y_slot($slot) - $macro_halo - $capture_band_height}]
    set width [expr {max($lane_region_width, $region_area / ($y1 - $core_margin_y))}]
    set x0 [expr {$x1 - $width}]
    set y0 [expr {max($core_margin_y, $y1 - $region_area / $width)}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Floorplan: lane %d region (%.1f %.1f) (%.1f %.1f), %d cells, %.0f um2 with scan" \
    $lane $x0 $y0 $x1 $y1 [llength $members] $area]
}

# ----------------------------------------------------------------------------
# Post-processor multiplier
# ----------------------------------------------------------------------------
# The multiplier is held at the foot of the post-processor channel, across
# its full width, so that its partial products stay within one stage's reach.
set mac_cells {}
set mac_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $mac_patterns {
    if {[string match $pattern $name]} {
      lappend mac_cells $inst
      set mac_area [expr {$mac_area + [cell_area $inst]}]
      break
    }
  }
}
if {[llength $mac_cells] == 0} {
  error "Floorplan: no cell matches the multiplier patterns"
}
set mac_x0 [expr {[lindex $column_x 0] + $bank_w + $macro_halo}]
set mac_x1 [expr {[lindex $column_x 1] - $macro_halo}]
set mac_y0 $core_margin_y
set mac_y1 [expr {$mac_y0 + $mac_area / $mac_region_density / ($mac_x1 - $mac_x0)}]

# Below a northern array the band is lower than that. The region then keeps
# a strip free under the array's halo for the rest of the post-processor, and
# widens westwards from the channel's east side.
if {$bank_array_edge eq "north"} {
  set mac_y1 [expr {$bank_array_y0 - $macro_halo - $mac_band_clearance}]
  set mac_x0 [expr {$mac_x1 - $mac_area / $mac_region_density / ($mac_y1 - $mac_y0)}]
}
set region [odb::dbRegion_create $block post_mac]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $mac_x0] [dbu $mac_y0] [dbu $mac_x1] [dbu $mac_y1]
set group [odb::dbGroup_create $region post_mac]
foreach inst $mac_cells {
  $group addInst $inst
}
puts [format "Floorplan: multiplier region (%.1f %.1f) (%.1f %.1f), %d cells, %.0f um2 with scan" \
  $mac_x0 $mac_y0 $mac_x1 $mac_y1 [llength $mac_cells] $mac_area]

# ----------------------------------------------------------------------------
# Post-processor input buffer
# ----------------------------------------------------------------------------
# With a lane in the south band, the words of the post-processor's input
# buffer are held between the multiplier and that lane. Each word has a clock
# gate of its own, and left free its flops spread over some 600 um between the
# lanes and the multiplier, which made the gated nets long and late.
set input_cells {}
set input_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $input_buffer_patterns {
    if {[string match $pattern $name]} {
      lappend input_cells $inst
      set input_area [expr {$input_area + [cell_area $inst]}]
      break
    }
  }
}
if {[llength $input_buffer_patterns] && ![llength $input_cells]} {
  error "Floorplan: no cell matches the input buffer patterns"
}
if {[llength $input_cells]} {
  set input_x0 [expr {$mac_x1 + $input_buffer_gap}]
  set input_y0 $core_margin_y
  set input_y1 $mac_y1
  set input_x1 [expr {$input_x0 + $input_area / $input_buffer_density / ($input_y1 - $input_y0)}]
  set region [odb::dbRegion_create $block post_input]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $input_x0] [dbu $input_y0] [dbu $input_x1] [dbu $input_y1]
  set group [odb::dbGroup_create $region post_input]
  foreach inst $input_cells {
    $group addInst $inst
  }
  puts [format "Floorplan: input buffer region (%.1f %.1f) (%.1f %.1f), %d cells, %.0f um2 with scan" \
    $input_x0 $input_y0 $input_x1 $input_y1 [llength $input_cells] $input_area]
}

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------
# The west leg's width is fixed by the bank array and the notch is a third of
# the width and half the height, so the L is five sixths of the bounding box.
# The height below gives the target utilization with the cells counted at
# their scan size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [cell_area $inst]}]
  }
}
set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set fitting_height [expr {($cell_area + $macro_area) / ($target_utilization / 100.0) / (5.0 / 6.0 * $die_width)}]
puts [format "Floorplan: cells with scan %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area $utilization]
puts [format "Floorplan: height for %.0f%% at width %.1f: %.1f um" $target_utilization $die_width $fitting_height]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Symbol pins on the notch's inner edges, starting at the inner corner. They
# stand half a micron off the edge to keep spacing to the notch's blockage.
# With every lane in the south leg, all of them go on the notch's south edge.
set sym_pins [port_names $notch_pins]
set half [expr {([llength $sym_pins] + 1) / 2}]
if {"west" ni $slots} {
  set half [llength $sym_pins]
}
set corner_gap 10.0
set edge_gap 0.5
set index 0
foreach name $sym_pins {
  if {$index < $half} {
    set x [snap [expr {$notch_x0 + $corner_gap + $index * $pin_pitch}] 0.48]
    set y [expr {$notch_y0 - $edge_gap - $pin_depth / 2.0}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth]
  } else {
    set x [expr {$notch_x0 - $edge_gap - $pin_depth / 2.0}]
    set y [snap [expr {$notch_y0 + $corner_gap + ($index - $half) * $pin_pitch}] 0.42]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
      -pin_size [list $pin_depth $pin_width]
  }
  incr index
}

# The register port's pins on the west edge and the coefficient pins on the
# south edge keep the places of the committed pin order, which the chip's
# floorplan takes. The pin placer would move them with every netlist.
set pin_order_path views/${design}_pins.rst
if {![file exists $pin_order_path]} {
  error "Floorplan: no pin order $pin_order_path"
}
set handle [open $pin_order_path]
set pin_order_text [read $handle]
close $handle
set pin_rows [dict create]
foreach line [split $pin_order_text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 8 && [lindex $words 1] in {in out} && [lindex $words end-2] in {Metal2 Metal3}} {
    dict set pin_rows [lindex $words 0] [lrange $words end-2 end]
  }
}
set edge_pins [port_names [concat $west_pins $south_pins]]
set missing {}
foreach name $edge_pins {
  if {![dict exists $pin_rows $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $pin_rows $name] layer x y
  if {$layer eq $pin_layer_horizontal} {
    set size [list [expr {2.0 * $x}] $pin_width]
  } else {
    set size [list $pin_width [expr {2.0 * $y}]]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
if {[llength $missing]} {
  error "Floorplan: [llength $missing] pins missing from $pin_order_path, first [lindex $missing 0]"
}
puts "Floorplan: [llength $edge_pins] edge pins placed from $pin_order_path"

save_stage floorplan
report_design_area
