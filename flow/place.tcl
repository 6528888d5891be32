source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/4_global_place.odb {slow fast}
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# FENCES

# Fences steer global placement only. Every cell added from here on (scan
# flops, which are rebuilt, and repair buffers) would join no fence and be
# pushed out of it, so the fences are removed before any of them is made.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN FLOPS

source $flow_dir/scan_swap.tcl

# SPARE CELLS

# Spares come after the swap, so their flops stay plain and off the chains.
source $flow_dir/spares.tcl

# PORT BUFFERS

# At the top each port buffer goes to its pin before repair, so that the
# port's own net stays short and the top's timing model holds at flat timing.
# Global placement put res_ready's buffer 130 um west of its pin in run 50,
# where the port net's 18.5 fF of wire gave 65 ps of slew at FF and the model
# flattered flat timing's hold at res_ready by 19.4 ps.
if {$level eq "bse_top"} {
  set core [$block getCoreArea]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
      continue
    }
    set master [$buffer getMaster]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    incr port_buffers
  }
  puts "Port buffers: $port_buffers placed at their pins"
}
estimate_parasitics -placement

# REPAIR

repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
estimate_parasitics -placement

# DETAILED PLACEMENT

detailed_placement
# At the top, improve_placement's swaps moved 317 cells by more than 20 um,
# many of them buffers and inverters between partition pins: place2093, on
# the scan wire from u_tile0 to u_tile1 in the spine, went 150 um into the
# west strip, and the crossing cut then sent the wire round the curve
# partition twice (-67.0 ps at the tree stage, run 36). Held to 10 um there,
# it moved no cell more than 20 um (run 37). The partitions keep the
# unlimited step, with which their frozen databases were built.
if {$level eq "bse_top"} {
  improve_placement -max_displacement 10
} else {
  improve_placement
}
optimize_mirroring
estimate_parasitics -placement

# Legalization moves cells a few microns, which cost the curve partition 13 ps,
# so setup is repaired once more on the legal placement.
repair_timing -setup -verbose -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# REPORTS

set report $build_dir/5_place.rpt
set paths $build_dir/5_place.paths

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set logic_cells 0
set flops 0
set slvt_cells 0
set spare_modules 0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    if {[string match TIELO* $name]} {
      incr spare_modules
    }
    continue
  }
  incr cells
  if {![regexp {^(BUF|TIE|TAPCELL)} $name]} {
    incr logic_cells
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

set file [open $report w]
puts $file "level $level"
puts $file [format "worst_slack_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $file [format "worst_hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $file [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file "cells_without_spares $cells"
puts $file "cells_without_buffers_ties_taps $logic_cells"
puts $file "scan_flops $flops"
puts $file [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $file "spare_modules $spare_modules"
puts $file "spare_cells $spare_cells"
puts $file [format "spare_area_um2 %.1f" $spare_area]

report_checks -path_delay max -scenes slow -group_path_count 20 -format summary > $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
report_design_area

write_checkpoint 5_place
write_def $build_dir/5_place.def

# FUNCTIONAL MODE

# The flow SDC leaves scan_en and test_mode free, which also times test paths
# (the reset bypass) at the core clock. Sign-off holds both at 0 in its
# functional mode, so slack is reported that way too, after the checkpoint.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $file [format "worst_slack_func_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $file [format "tns_func_ps %.1f" [sta::total_negative_slack -max -scene slow]]
close $file

set file [open $paths a]
puts $file "\nFUNCTIONAL MODE\n"
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 -format summary >> $paths
