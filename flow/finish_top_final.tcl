source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

# The SDC is read once the final wires are extracted (EXTRACTED TIMING).
# Nothing before that times the design.
load_database $build_dir/6_4_eco.odb {slow fast}
set block [ord::get_db_block]

set file [open $build_dir/6_4_eco.rpt]
set eco_report [read $file]
close $file
if {![regexp -line {^post_route_new_cells (\d+)$} $eco_report -> eco_buffers]
    || ![regexp -line {^post_route_resized_cells (\d+)$} $eco_report -> resized]} {
  utl::error FLW 41 "$build_dir/6_4_eco.rpt has no ECO cell counts."
}
set eco_changes [expr {$eco_buffers + $resized}]

# Signal nets named in a detailed route's marker report
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# ROUTER MARKERS

# The route after the ECO can end with markers where it could not fit a new
# cell's wires beside the spine's pins (run 27: 4 shorts on M2 and 27 spacing
# markers of clock wires' double spacing against the rails). Each signal net
# in a marker loses its wire and is routed again among the fillers, in up to
# two rounds. On run 27's database, in a session of its own, one round left
# none.
for {set round 0} {$eco_changes > 0 && $round < 2} {incr round} {
  set marked [marker_nets $build_dir/6_final_drc.rpt]
  if {[llength $marked] == 0} {
    break
  }
  puts "Post-route repair: routing [llength $marked] nets in markers again"
  foreach net $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $build_dir/6_final_drc.rpt -verbose 1
}

# MARKER CHECKPOINT

# The database is written before extraction, which drops the router's
# patches. The setup ECO (eco_setup_top.tcl) starts from this database and
# its extracted wires, and writes the final outputs.
write_checkpoint 6_5_markers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_5_markers.spef
