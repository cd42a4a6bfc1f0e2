# ----------------------------------------------------------------------------
# r41_capture_hold.tcl  Shift hold of the register port's crossings
# ----------------------------------------------------------------------------
# Run from the project root with sta, with SIGNOFF_DIR set to a sign-off
# folder of one block (build/signoff/NAME) and DESIGN to its name.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set signoff_dir  $::env(SIGNOFF_DIR)

read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_verilog $signoff_dir/layout/final.v
link_design $::env(DESIGN)
read_sdc constraints/shift.sdc
read_spef $signoff_dir/parasitics/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]

# Launch and capture groups of constraints/crossings.tcl
set groups {
  "request toggle"  *.req_toggle_q*   *.u_req_sync.stage_q[0]*
  "port ready"      *.port_ready_q*   *.u_port_ready_sync.stage_q[0]*
  "held command"    {*.hold_write_q* *.hold_addr_q* *.hold_wdata_q*} {*.cmd_write_q* *.cmd_addr_q* *.cmd_wdata_q*}
  "core ready"      *.core_ready_q*   *.u_core_ready_sync.stage_q[0]*
  "done toggle"     *.done_toggle_q*  *.u_done_sync.stage_q[0]*
  "read data"       *.read_hold_q*    *.reg_rdata[*
}
foreach {name from to} $groups {
  set paths [find_timing_paths -path_delay min -from [get_cells -hierarchical $from] -to [get_cells -hierarchical $to] \
               -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "%-15s %3d endpoints, worst hold slack %s ns" $name [llength $paths] \
          [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
}
