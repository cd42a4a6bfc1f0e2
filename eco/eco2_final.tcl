# ----------------------------------------------------------------------------
# eco2_final.tcl  Final database of the ECO from the spliced DEF
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef
read_def $::env(ECO_DIR)/route.def

set flow_dir $::env(ECO_DIR)
check_placement -verbose
set antenna_nets [check_antennas]
puts "Routing: $antenna_nets nets over the antenna ratio"
if {$antenna_nets} {
  error "Routing: the ECO left $antenna_nets antenna violations"
}

write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
