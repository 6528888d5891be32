source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_timing_libs $corner
read_db $build_dir/5_place.odb

# CONSTRAINTS WITHOUT DRIVERS

# write_timing_model would count the input driving cell into every arc, so
# the views are written from a copy of the SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set sdc $build_dir/abstract_$corner.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
read_constraints $sdc

apply_layer_rc
estimate_parasitics -placement

# VIEWS

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
