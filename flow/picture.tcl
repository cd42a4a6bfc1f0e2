# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage's DEF
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$bank_master.lef
read_lef $sram_dir/lef/$buffer_master.lef
read_def $::env(PICTURE_DEF)

# Metal layers stay hidden unless PICTURE_LAYERS names them
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options [list Layers/$layer [expr {$layer in $shown}]]
}
lappend options {Misc/Regions true}
set command [list save_image -width $::env(PICTURE_WIDTH)]
foreach option $options {
  lappend command -display_option $option
}
{*}$command $::env(PICTURE_PNG)
