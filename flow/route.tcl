# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------
set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_timing

# The test controls' setup paths are set false for the rest of this stage.
# Sign-off times scan_en only in shift, at 40 ns, and buffering their nets
# for the core clock here crowds the inner corner past what the router can
# fill.
set test_controls [get_ports {test_mode scan_en}]
set_false_path -setup -through $test_controls
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Global route: rerouted after repair"
set figures [report_corner_timing]

# The reroute can shorten a few scan links below the hold margin again, so
# hold gets one more round on the rerouted estimates.
if {[lindex [dict get $figures fast hold] 0] < 0.0 || [lindex [dict get $figures slow hold] 0] < 0.0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "Global route: rerouted after a second hold repair"
  report_corner_timing
}

# Detailed routing starts only from a global route that nearly meets timing
# in the mission state of the test controls.
save_stage grt
set_case_analysis 0 $test_controls
puts "Global route: timing with the test controls low"
report_corner_timing
set misses 0
foreach {delay floor} [list max $route_setup_floor min $route_hold_floor] {
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 100000 \
                      -endpoint_path_count 1] {
    incr misses
    if {$misses <= 10} {
      puts [format "Global route: %s slack %.3f ns, %s to %s" $delay [expr {[$path_end slack] * 1e9}] \
        [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]] \
        [get_full_name [[$path_end vertex] pin]]]
    }
  }
}
unset_case_analysis $test_controls
puts "Global route: $misses endpoints below the floors of $route_setup_floor ns setup and $route_hold_floor ns hold"
if {$misses} {
  error "Global route: timing too far from met to route in detail"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set drc_report $flow_dir/route_drc.rpt
guard_notch_strips 1
detailed_route -output_drc $drc_report -verbose 1
guard_notch_strips 0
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
puts "Routing: $violations violations after detailed routing"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# The routed parasitics are extracted from the DEF after this stage.
save_stage route
write_verilog $flow_dir/route.v
