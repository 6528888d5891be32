source [file join [file dirname [info script]] common.tcl]

# Setup misses left on the finished top are repaired by swapping cells on the
# failing paths to their SLVT twins. A twin has the same footprint and pins,
# so the routed wires and their extraction stay valid and nothing is routed
# again. The post-route ECO's own repair times its changed nets on global
# routes, which came out 30 ps faster than extraction on ld_valid in run 44.
set ::clock_tree_built 1
load_database $::env(ECO_ODB) {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# The margin covers the sign-off command's own timing of the same wires, which
# came out 2.2 ps below the flow's on run 44's worst path.
set margin 5.0
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set worst [sta::worst_slack -max -scene slow]
  puts [format "VT ECO round %d: worst setup %.1f ps, worst hold %.1f ps" $round $worst [sta::worst_slack -min -scene fast]]
  if {$worst >= $margin} {
    break
  }
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 100 -endpoint_path_count 10] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
        dict set candidates [get_full_name $inst] ${base}_ASAP7_75t_SL
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name twin} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    lappend swapped "$name $twin"
  }
}

set worst [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
puts [format "VT ECO: %d cells swapped, worst setup %.1f ps, worst hold %.1f ps" [llength $swapped] $worst $hold]
foreach line $swapped {
  puts "swapped $line"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
write_db $::env(ECO_OUT)
