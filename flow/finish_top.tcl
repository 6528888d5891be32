source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_database $build_dir/6_3_route.odb {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_3_route.spef
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# POST-ROUTE REPAIR

# The top's long nets cross the partitions only by its channels, and some came
# out of detailed routing on M2 and M3 over 290 um, with up to 0.85 ns of slew
# at partition pins where global routing had estimated far less. Slew and
# capacitance are therefore repaired once more on the extracted wires, in the
# same incremental route as the hold repair. Hold moved by up to 17 ps between
# global routing and extraction on long port wires, so where the extracted
# wires leave less than 3 ps, hold is repaired too. Only new and resized cells
# move, and their nets are routed again.
#
# The repair picks from the same cells as every other stage. Without the
# dont-use list here, run 27's repair split its four slow nets with HB1xp67
# delay cells, two of which then drove 108 um and 91 um of routed wire at
# 0.39 and 0.32 ns.
#
# Setup is repaired here too where the extracted wires leave less than 3 ps.
# Run 38 came out of detailed routing at -8.1 ps on ld_valid into the load
# station's skid flops, through a BUFx5 that drives 62 enables at 124 ps of
# slew, where global routing had estimated +3.3 ps. Setup goes first, so
# that the hold repair sees the resized cells.
set_dont_use $dont_use_cells
set hold_floor 3.0
set setup_floor 3.0
set eco_buffers 0
set resized 0
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
set setup_before [sta::worst_slack -max]
puts "Post-route repair: $slew_pins slew and $cap_pins capacitance violations on the extracted wires"
puts [format "Post-route repair: worst setup slack %.1f ps on the extracted wires" $setup_before]
if {[sta::worst_slack -min] < $hold_floor || $setup_before < $setup_floor || $slew_pins > 0 || $cap_pins > 0} {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  source $flow_dir/crossings_top.tcl
  repair_design_crossings -verbose
  if {$setup_before < $setup_floor} {
    repair_timing -setup -verbose -setup_margin $setup_floor -repair_tns 100
  }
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

  # A buffer that the repair drew across the curve partition is cut round it
  # like the crossings at the tree (crossings_top.tcl).
  set eco_kept [cut_crossings crossing_eco]

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set new [expr {![dict exists $existing [$inst getName]]}]
    if {!$new && [dict get $existing [$inst getName]] ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$new || [dict get $existing [$inst getName]] ne [[$inst getMaster] getName]} {
      incr eco_buffers $new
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
  keep_crossings $eco_kept
  # The route after the ECO can stop on a pin of an untouched net that lost
  # its access point (DRT-1231, seen on the top beside a new hold buffer).
  # That net's wire is destroyed too and the route run again.
  for {set attempt 0} {$eco_buffers + $resized > 0 && $attempt < 4} {incr attempt} {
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
  puts "Post-route repair: $eco_buffers new cells, $resized resized"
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

# ECO CHECKPOINT

# The nets in the ECO route's markers are routed again in a session of its
# own (finish_top_final.tcl). Routed again in this session, right after the
# ECO route, run 29's 38 markers all stayed.
write_checkpoint 6_4_eco
set file [open $build_dir/6_4_eco.rpt w]
puts $file "post_route_new_cells $eco_buffers"
puts $file "post_route_resized_cells $resized"
puts $file "post_route_slew_pins_before $slew_pins"
puts $file [format "post_route_setup_slack_before_ps %.1f" $setup_before]
close $file
