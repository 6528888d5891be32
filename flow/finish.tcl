source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_database $build_dir/6_3_route.odb {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_3_route.spef
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# POST-ROUTE HOLD

# Hold moved by up to 17 ps between global routing and extraction on long
# port wires (the curve's scan_in[0] at the slow corner). Where the extracted
# wires leave less than 3 ps, hold is repaired on them, only the new buffers
# move, and their nets are routed again.
set hold_floor 3.0
set eco_buffers 0
if {[sta::worst_slack -min] < $hold_floor} {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }

  global_route -start_incremental
  repair_timing -hold -verbose -hold_margin [expr {2 * $hold_floor}]

  # repair_timing can leave an endpoint it will not touch (RSZ-0064, seen on
  # the curve's scan_in[0] path). Each one left gets a buffer in front of it.
  set index 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      incr eco_buffers
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend changed $net
        }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  # The route after the ECO can stop on a pin of an untouched net that lost
  # its access point (DRT-1231, seen on the top beside a new hold buffer).
  # That net's wire is destroyed too and the route run again.
  for {set attempt 0} {$eco_buffers > 0 && $attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/6_final_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+)/(\w+) does not have access point} $route_log -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "Post-route hold: rerouting [$net getName] after DRT-1231"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Post-route hold: $eco_buffers buffers"
}

# FILL

# Every row is filled, so that each n-well reaches a tap. The placer matches
# the filler's flavour to its neighbours', so all three are offered. Decap
# cells are left out because they would be placed against finished wires.
set fillers {}
foreach vt $place_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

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
puts $file "post_route_hold_buffers $eco_buffers"
if {$eco_buffers > 0} {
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
