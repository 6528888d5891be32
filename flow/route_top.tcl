source [file join [file dirname [info script]] common.tcl]

# Global routing of the top. It follows the partitions' global stage in
# route.tcl, with three changes for the top's long channel wires:
# - repair keeps a fifth of each slew and capacitance limit to spare, since
#   run 24 broke the slew limit on extracted wires where global routing had
#   met it;
# - hold is repaired with 20 ps to spare, since run 24 lost 27 ps of hold
#   between global routing and extraction at u_return_station3;
# - no net may cross the curve partition between the strip and the spine
#   after repair (see crossings_top.tcl); one that does is cut again.
# Detailed routing is route.tcl's.

# The port budgets in the SDC count from the built tree.
set ::clock_tree_built 1
load_database $build_dir/6_1_cts.odb {slow fast}
require_clock_nets
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set congestion $build_dir/6_2_groute_congestion.rpt
source $flow_dir/crossings_top.tcl

# GLOBAL ROUTE

pin_access
utl::teeStringBegin
global_route -congestion_report_file $congestion -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR ON ROUTED WIRES

repair_design_crossings -verbose -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# The top's port budgets count from the mean arrival at its own registers.
# Flat timing takes the mean over every register of the engine, which moved
# the reference of the ld_* inputs 12 ps later, so the top keeps 20 ps.
repair_timing -setup -verbose -repair_tns 100 -setup_margin 20
repair_timing -hold -verbose -hold_margin 20

# A crossing that repair made is cut, and the pieces are repaired on their
# own routes.
global_route -start_incremental
set cut_before $crossings_cut
set late_kept [cut_crossings crossing_groute]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect
keep_crossings $late_kept
estimate_parasitics -global_routing
if {$crossings_cut > $cut_before} {
  repair_design_crossings -verbose -slew_margin 20 -cap_margin 20
}
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $congestion -verbose
append route_log [utl::teeStringEnd]
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Moves in the last rounds reroute some long wires after their repair: run
# 26 ended global routing with 9 pins over the slew limit, on a scan-enable
# net from the spine's east end up to the north channel and on a net from the
# strip along it. Slew and capacitance are repaired on the final routes until
# none is left, in up to three rounds.
for {set round 0} {$round < 3} {incr round} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  global_route -start_incremental
  split_slew_nets slew_split_$round $build_dir/6_2_groute_slew_$round.rpt
  repair_design_crossings -verbose -slew_margin 20 -cap_margin 20
  set round_kept [cut_crossings crossing_groute_$round]
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $congestion -verbose
  append route_log [utl::teeStringEnd]
  check_placement -verbose
  global_connect
  keep_crossings $round_kept
  estimate_parasitics -global_routing
}

# The last congestion table of the log is the one after the final repair.
set overflow -1
foreach {match total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log] {
  set overflow $total
}
write_checkpoint 6_2_groute

# REPORTS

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

set file [open $build_dir/6_2_groute.rpt w]
puts $file "level $level"
puts $file [format "worst_slack_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $file [format "worst_hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $file [format "worst_hold_slack_slow_ps %.1f" [sta::worst_slack -min -scene slow]]
puts $file "overflow $overflow"
puts $file "slew_violations [sta::max_slew_violation_count]"
puts $file "capacitance_violations [sta::max_capacitance_violation_count]"
puts $file "crossings_cut $crossings_cut"
puts $file "crossings_left [llength [crossing_nets]]"
puts $file "slew_splits $slew_splits"
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file "cells $cells"
close $file

set paths $build_dir/6_2_groute.paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -violators >> $paths
report_design_area
