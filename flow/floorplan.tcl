source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing_libs slow
read_verilog $build_dir/1_synth.v
link_design $level
set block [ord::get_db_block]

# AREA MODEL

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count SRAM inputs driven by logic. Tied inputs need no hold buffers.
set driven_sram_inputs 0
foreach inst [macro_insts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied && ![string match *clk [[$iterm getMTerm] getName]]} {
        incr driven_sram_inputs
      }
    }
  }
}

# Logic cells grow from synthesis to the final layout by scan, the clock tree,
# repair, hold buffers and taps. The partitions' figures are measured on their
# first routed layouts (tile 3,286 to 3,879 um2, curve 2,401 to 2,977 um2). The
# top has no routed layout yet, so its figure is the scan and repair estimate.
set cell_growth [dict create bse_tile 1.18 bse_curve 1.24 bse_top 1.29]
set target_utilization 0.56
set placed_cell_area [expr {$cell_area * [dict get $cell_growth $level]}]
set core_area [expr {($placed_cell_area + $macro_area) / $target_utilization}]

puts [format "Area model: cells %.1f um2 x %.2f = %.1f um2, %d SRAM inputs driven" \
  $cell_area [dict get $cell_growth $level] $placed_cell_area $driven_sram_inputs]
puts [format "Area model: macros %.1f um2, core %.1f um2 at %.0f%%" \
  $macro_area $core_area [expr {100 * $target_utilization}]]

# A partition's outline is fixed. Its utilization by the area model must stay
# within the band that the floorplan check allows at the final layout.
proc check_area_model {core} {
  set utilization [expr {100 * ($::placed_cell_area + $::macro_area) / $core}]
  puts [format "Area model: %.1f%% of the fixed core of %.1f um2" $utilization $core]
  if {$utilization > 58.0} {
    utl::error FLW 62 [format "The area model fills %.1f%% of the fixed core, more than 58%%." $utilization]
  }
}

# OUTLINE, MACROS AND PINS

source $flow_dir/$level.tcl

# TAPS

# Rows are cut 2 um around every macro, and each row segment starts and ends
# with a tap, so short segments beside a macro keep their taps.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2

# TIES

repair_tie_fanout -separation 5 [get_lib_pins */$tie_lo_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_hi_cell/H]

# REPORT

set die [$block getDieArea]
set core [$block getCoreArea]
set file [open $build_dir/2_floorplan.rpt w]
puts $file [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $file [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts $file [format "synth_cell_area %.1f" $cell_area]
puts $file [format "model_cell_area %.1f" $placed_cell_area]
puts $file [format "macro_area %.1f" $macro_area]
puts $file [format "driven_sram_inputs %d" $driven_sram_inputs]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $file [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $file

report_design_area
write_checkpoint 2_floorplan
