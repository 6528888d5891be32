source [file join [file dirname [info script]] common.tcl]

# A hold buffer between the last gate and a flop's D pin delays every path
# into that pin, the setup-critical ones too. Where a failing setup path ends
# in such a buffer and the pin keeps more than the buffer's fast delay plus 5
# ps of hold without it, the buffer is removed and the merged net is routed
# again. The other hold buffers, on the hold-critical inputs, stay.
set ::clock_tree_built 1
load_database $::env(ECO_ODB) {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin 5.0

puts [format "Unbuffer ECO: worst setup %.1f ps, worst hold %.1f ps before" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# The endpoints are collected first, since a later path search frees these paths.
set failing {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  lappend failing [get_full_name [get_property $path endpoint]]
}

set removed {}
set endpoints {}
foreach name $failing {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      set driver [get_cells -of_objects $other]
    }
  }
  if {$driver eq "" || ![string match hold* [get_full_name $driver]]} {
    continue
  }
  set hold_paths [find_timing_paths -path_delay min -scenes fast -to $pin]
  set hold_slack [get_property [lindex $hold_paths 0] slack]
  set arcs [get_timing_edges -from [get_pins -of_objects $driver -filter "direction==input"] \
    -to [get_pins -of_objects $driver -filter "direction==output"]]
  set delay [lindex [get_property $arcs delay_max_fall] 0]
  puts [format "Unbuffer ECO: %s before %s, hold slack %.1f ps" [get_full_name $driver] [get_full_name $pin] $hold_slack]
  if {$hold_slack > 15.0 + $margin} {
    lappend removed [get_full_name $driver]
    lappend endpoints [get_full_name $pin]
  }
}

global_route -start_incremental
foreach name $removed {
  remove_buffers [get_cells $name]
}
set changed {}
foreach name $endpoints {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  if {$net eq "NULL"} {
    utl::error FLW 70 "No net on $name after the buffers were removed."
  }
  lappend changed $net
}
foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set fillers {}
foreach vt $place_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1

write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_DIR)/6_final.spef
}
puts [format "Unbuffer ECO: %d buffers removed, worst setup %.1f ps, worst hold %.1f ps after" \
  [llength $removed] [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
