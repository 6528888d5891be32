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

# FINAL CHECKS

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 40 "$unrouted nets have no wires."
}

# OUTPUTS

# The database and DEF are written before extraction, which drops the
# router's patches.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# EXTRACTED TIMING

# ASAP7 has one set of extraction rules. The SPEF is read for each corner,
# since one read serves only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

set file [open $build_dir/6_final.rpt w]
puts $file "level $level"
puts $file [format "worst_slack_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $file [format "worst_hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $file [format "worst_hold_slack_slow_ps %.1f" [sta::worst_slack -min -scene slow]]
foreach corner {slow fast} {
  puts $file [format "mean_latency_%s_ps %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
puts -nonewline $file $eco_report
puts $file "post_route_slew_pins_after [sta::max_slew_violation_count]"
puts $file "post_route_capacitance_pins_after [sta::max_capacitance_violation_count]"
if {$eco_changes > 0} {
  set drc_file [open $build_dir/6_final_drc.rpt]
  puts $file "post_route_router_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]"
  close $drc_file
}
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file "cells $cells"
puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
close $file

set paths $build_dir/6_final.paths
report_clock_skew -setup -scenes slow > $paths
report_clock_skew -hold -scenes fast >> $paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
report_design_area
