source [file join [file dirname [info script]] common.tcl]

# SETUP ECO ON THE ROUTED TOP
#
# The post-route repair of finish_top.tcl times the nets that it changes on
# global-route estimates. On ld_valid into the load station's skid flops
# those came out 22 ps faster than the extracted wires (run 44: +5.8 ps
# claimed, -16.3 ps extracted). This stage therefore works on extracted
# wires only, in steps of one session each. Every step that moves or removes
# a cell routes the changed nets again and extracts the result before the
# next step times it.
#
#   place     A buffer on a path with less than the margin, whose output net
#             has many loads and whose sinks lie far from it, is moved to
#             the median of its sinks. Each such buffer drives a wide net
#             (run 44: place1666, a BUFx16f 10 to 35 um below its 68 enables
#             in the load station, with up to 165 ps from its pin to a gate
#             output).
#   unbuffer  A hold buffer between the last gate and the D pin of an
#             endpoint with less than the margin is removed where the pin
#             has more than hold_keep of hold slack at FF with the buffer in
#             place, and the merged net is routed again.
#   final     Cells on paths with less than the margin are swapped to their
#             SLVT twins, which have the same footprint and pins, so the
#             wires and their extraction stay valid. The final checks, the
#             outputs and the reports follow.
#
# The margin is the specification's 20 ps for the top's own repair (Port
# budgets): flat timing takes the mean clock arrival over every register of
# the engine as its reference, which put ld_valid's reference 7.7 ps later
# than the top's own on run 46's trial database, and sign-off's own
# extraction read 2.1 ps below the flow's on run 45's. On run 44's top (run
# 47) the three steps moved 9 buffers, removed 16 hold buffers and swapped 9
# cells, and took the flow's worst setup from -16.3 to +20.1 ps with hold at
# +5.9 ps.

set ::clock_tree_built 1
set step $::env(ECO_STEP)
set steps {place unbuffer final}
if {$step ni $steps} {
  utl::error FLW 80 "ECO_STEP is $step, expected one of $steps."
}
set margin 20.0
set hold_keep 20.0
set hold_floor 3.0
set min_fanout 16
set min_distance_um 8.0
set previous [dict get {place 6_5_markers unbuffer 6_6_place final 6_7_unbuffer} $step]
set outputs [dict get {place 6_6_place unbuffer 6_7_unbuffer final 6_final} $step]

# The wires are read before the SDC, whose at_mean_arrival picks the
# reference register when it is read.
load_database $build_dir/$previous.odb {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$previous.spef
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

set setup_before [sta::worst_slack -max -scene slow]
set hold_before [sta::worst_slack -min -scene fast]
puts [format "Setup ECO %s: worst setup %.1f ps, worst hold %.1f ps on the extracted wires" \
  $step $setup_before $hold_before]

# Pins of every path with less than the margin, collected as names, since a
# later path search frees the paths.
proc failing_paths {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins]
  }
  return $found
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The odb pin of an instance pin's name
proc db_iterm {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 83 "No database pin for $name."
  }
  return $iterm
}

proc reroute_changed {nets} {
  global block build_dir place_vts
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  set drc $build_dir/6_eco_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -verbose 1
  set fillers {}
  foreach vt $place_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set file [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $violations
}

proc write_step {name} {
  global build_dir platform_dir
  write_checkpoint $name
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
}

set report [open $build_dir/$outputs.eco.rpt w]
puts $report [format "setup_eco_%s_setup_before_ps %.1f" $step $setup_before]
puts $report [format "setup_eco_%s_hold_before_ps %.1f" $step $hold_before]

if {$step eq "place"} {
  # DRIVER PLACEMENT
  set moves [dict create]
  foreach entry [failing_paths $margin] {
    foreach name [lindex $entry 2] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![string match BUF* [get_property $cell ref_name]]} {
        continue
      }
      set iterm [db_iterm $name]
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < $min_fanout} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] x0 y0
      set x1 [median $xs]
      set y1 [median $ys]
      set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      if {$distance > $min_distance_um} {
        dict set moves [$inst getName] [list $x1 $y1 $distance [llength $xs]]
      }
    }
  }
  set changed {}
  if {[dict size $moves] > 0} {
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    dict for {name move} $moves {
      lassign $move x y distance loads
      set inst [$block findInst $name]
      puts [format "Setup ECO place: %s (%s, %d loads) moved %.1f um to its sinks' median" \
        $name [[$inst getMaster] getName] $loads $distance]
      $inst setLocation $x $y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend changed $net
        }
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    puts $report "setup_eco_place_router_violations [reroute_changed $changed]"
  }
  puts $report "setup_eco_moved_cells [dict size $moves]"
  write_step $outputs
}

if {$step eq "unbuffer"} {
  # HOLD BUFFERS AT SETUP ENDPOINTS
  set removed {}
  set endpoints {}
  foreach entry [failing_paths $margin] {
    set name [lindex $entry 0]
    set pin [get_pins $name]
    if {[get_property $pin is_port]} {
      continue
    }
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_cells -of_objects $other]
      }
    }
    if {$driver eq "" || ![string match hold* [get_full_name $driver]]} {
      continue
    }
    set hold_slack [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]
    puts [format "Setup ECO unbuffer: %s before %s, setup %.1f ps, hold %.1f ps" \
      [get_full_name $driver] $name [lindex $entry 1] $hold_slack]
    if {$hold_slack > $hold_keep} {
      # The loads are kept as odb pins, whose nets are looked up after the
      # removal.
      set buffer [sta::sta_to_db_inst $driver]
      lappend removed [get_full_name $driver]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend endpoints $load
            }
          }
        }
      }
    }
  }
  if {[llength $removed] > 0} {
    # The buffers go before the incremental route starts. Removed inside it,
    # on a database whose nets the place step had routed again, the first
    # stopped the session (GRT-0703, no segment at the pin). The merged nets
    # lose their wires and are routed from the start.
    remove_fillers
    # get_cells stops on a name that matches nothing: remove_buffers with
    # an empty argument would take every buffer.
    foreach name $removed {
      remove_buffers [get_cells $name]
    }
    set changed {}
    foreach load $endpoints {
      set net [$load getNet]
      if {$net eq "NULL"} {
        utl::error FLW 82 "[[$load getInst] getName] has no net after the removal."
      }
      lappend changed $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -start_incremental
    puts $report "setup_eco_unbuffer_router_violations [reroute_changed $changed]"
  }
  puts $report "setup_eco_unbuffered_cells [llength $removed]"
  write_step $outputs
}

if {$step eq "final"} {
  # SLVT TWINS
  # A round swaps every L and R cell on the paths with less than the margin,
  # other than the kept ones, and times them again. A round that takes the
  # worst hold at FF below hold_floor is undone, and the loop ends.
  set swapped {}
  for {set round 0} {$round < 6} {incr round} {
    set worst [sta::worst_slack -max -scene slow]
    puts [format "Setup ECO final: round %d, worst setup %.1f ps, worst hold %.1f ps" \
      $round $worst [sta::worst_slack -min -scene fast]]
    if {$worst >= $margin} {
      break
    }
    set candidates [dict create]
    foreach entry [failing_paths $margin] {
      foreach name [lindex $entry 2] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        # The crossings' kept repeaters stay as they are (crossings_top.tcl).
        if {[[[db_iterm $name] getInst] isDoNotTouch]} {
          continue
        }
        if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} {
          dict set candidates [get_full_name $cell] [list $master ${base}_ASAP7_75t_SL]
        }
      }
    }
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name masters} $candidates {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
    }
    if {[sta::worst_slack -min -scene fast] < $hold_floor} {
      dict for {name masters} $candidates {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 0]] 0]
      }
      puts "Setup ECO final: round $round undone, it took hold below $hold_floor ps"
      break
    }
    dict for {name masters} $candidates {
      lappend swapped "$name [lindex $masters 1]"
    }
  }
  foreach line $swapped {
    puts "Setup ECO final: swapped $line"
  }
  puts $report "setup_eco_swapped_cells [llength $swapped]"
  close $report

  set file [open $build_dir/6_4_eco.rpt]
  set eco_report [read $file]
  close $file
  if {![regexp -line {^post_route_new_cells (\d+)$} $eco_report -> eco_buffers]
      || ![regexp -line {^post_route_resized_cells (\d+)$} $eco_report -> resized]} {
    utl::error FLW 41 "$build_dir/6_4_eco.rpt has no ECO cell counts."
  }
  set eco_changes [expr {$eco_buffers + $resized}]
  foreach name {6_6_place 6_7_unbuffer 6_final} {
    set file [open $build_dir/$name.eco.rpt]
    append eco_report [read $file]
    close $file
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
  # since one read serves only the first corner. The SDC stays as read at the
  # start: the swaps changed no wire, and a second read_sdc fails once the
  # reference pins are set.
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
} else {
  close $report
}
