# ----------------------------------------------------------------------------
# extract.tcl  Routed parasitics of a DEF at nominal values
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# Technology and cells
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef

# Layout
read_def $::env(IN_DEF)

# The technology LEF's cut resistances stand, since no wire settings are read.
extract_nominal $::env(OUT_SPEF)
