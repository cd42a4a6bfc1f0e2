# ----------------------------------------------------------------------------
# parasitics.tcl  Routed extraction and its corner copies
# ----------------------------------------------------------------------------

# Extracts the routed wires with the kit's rules at their nominal values
proc extract_nominal {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
}

# Writes a copy of a nominal SPEF file with its capacitance scaled for one
# library corner, as sign-off's extraction scales it, and returns its path.
# The copy goes beside the nominal file unless a folder is given.
proc corner_spef {nominal library_corner {folder {}}} {
  if {![dict exists $::extraction_cap_scales $library_corner]} {
    error "Parasitics: no capacitance scale for corner $library_corner"
  }
  set scale [dict get $::extraction_cap_scales $library_corner]
  if {$folder eq {}} {
    set folder [file dirname $nominal]
  }
  file mkdir $folder
  set path [file join $folder "[file rootname [file tail $nominal]]_$library_corner.spef"]
  set source [open $nominal]
  set copy [open $path w]
  set found 0
  while {!$found && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      set line "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
      set found 1
    }
    puts $copy $line
  }
  if {!$found} {
    close $source
    close $copy
    error "Parasitics: no C_UNIT line in $nominal"
  }
  fcopy $source $copy
  close $source
  close $copy
  return $path
}
