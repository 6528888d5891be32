source [file join [file dirname [info script]] common.tcl]

# The port budgets in the SDC count from the built tree.
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)
if {$stage ni {global detailed}} {
  utl::error FLW 30 "ROUTE_STAGE is $stage, expected global or detailed."
}

if {$stage eq "global"} {
  load_database $build_dir/6_1_cts.odb {slow fast}
  require_clock_nets
  set_dont_use $dont_use_cells
  set congestion $build_dir/6_2_groute_congestion.rpt

  # GLOBAL ROUTE

  pin_access
  utl::teeStringBegin
  global_route -congestion_report_file $congestion -verbose
  set route_log [utl::teeStringEnd]
  estimate_parasitics -global_routing
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]

  # REPAIR ON ROUTED WIRES

  repair_design -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing

  # The top's port budgets count from the mean arrival at its own registers.
  # Flat timing takes the mean over every register of the engine, which moved
  # the reference of the ld_* inputs 12 ps later, so the top keeps 20 ps.
  set setup_margin [expr {$level eq "bse_top" ? 20 : 5}]
  repair_timing -setup -verbose -repair_tns 100 -setup_margin $setup_margin
  # Hold lost up to 8 ps from global routing to extraction (the curve's
  # scan_in[0] path at the slow corner), so the margin stays at 10 ps here.
  repair_timing -hold -verbose -hold_margin 10
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion -verbose
  append route_log [utl::teeStringEnd]
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing

  # The last congestion table of the log is the one after the final repair.
  set overflow -1
  foreach {match total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log] {
    set overflow $total
  }
  set figures [list overflow $overflow]
  set checkpoint 6_2_groute
  write_checkpoint $checkpoint
} else {
  load_database $build_dir/6_2_groute.odb {slow fast}
  set drc_report $build_dir/6_3_route_drc.rpt

  # DETAILED ROUTE

  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1

  # ANTENNAS

  # The kit's LEF has no antenna rules and no diode cell, so a violation
  # here can only be repaired by hand.
  set antenna_nets [check_antennas -report_file $build_dir/6_3_route_antenna.rpt]
  if {$antenna_nets > 0} {
    utl::warn FLW 31 "$antenna_nets nets break antenna rules."
  }

  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set figures [list router_violations $markers antenna_nets $antenna_nets]
  set checkpoint 6_3_route
  write_checkpoint $checkpoint

  # Timing from extracted wires. Extraction drops the router's patches, so it
  # comes after the checkpoint.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_3_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_3_route.spef
  }
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}

# REPORTS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set file [open $build_dir/$checkpoint.rpt w]
puts $file "level $level"
puts $file [format "worst_slack_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $file [format "worst_hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $file [format "worst_hold_slack_slow_ps %.1f" [sta::worst_slack -min -scene slow]]
foreach {name value} $figures {
  puts $file "$name $value"
}
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file "cells $cells"
close $file

set paths $build_dir/$checkpoint.paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
report_design_area
