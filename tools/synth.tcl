# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of douala_peq at the slow corner
# ----------------------------------------------------------------------------
set flow_settings [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_settings

set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell library comes first, since it gives the units.
read_liberty $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty $platform_dir/lib/${bank_master}_$slow_corner.lib
read_liberty $sram_dir/lib/${buffer_master}_$slow_corner.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef
set_dont_use -quiet $synth_dont_use

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their source names and polarity, so that sign-off's RTL
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Lanes and the post-processor's multiplier keep their border, so that every
# cell carries its path and the floorplan can hold it in its region.
set_keep_hierarchy $synth_keep_modules

foreach parameter $::env(RTL_PARAMETERS) {
  read_rtl -parameter $parameter
}
foreach folder $::env(RTL_INCLUDES) {
  read_rtl -include $folder
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/synth_stages
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5 -format end
report_wns
report_tns
