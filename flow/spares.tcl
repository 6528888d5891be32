# SPARE MODULE

# Kind and master of each cell in a module, whose own TIELO and TIEHI hold
# every input.
set spare_cells {
  inv0 INVx1
  inv1 INVx1
  nand2 NAND2x1
  nor2 NOR2x1
  aoi21 AOI21x1
  oai21 OAI21x1
  xor2 XOR2x2
  buf BUFx2
  ao22 AO22x1
  flop DFFHQNx1
  tielo TIELOx1
  tiehi TIEHIx1
}

# Every point of a row must have each kind within 25 um (40 um at the top).
# The grid is laid out for 18 um (29 um) to leave room for the module's own
# width and for legalization.
if {$level eq "bse_top"} {
  set spare_reach 29.0
} else {
  set spare_reach 18.0
}
set spare_sample_step 2.0

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_clock_net [[$spare_block findBTerm core_clk] getNet]

# ROW SAMPLES

# Every row is sampled for coverage. Modules go only on rows long enough to
# hold one, away from the row's ends.
set spare_min_row 8.0
set spare_samples {}
set spare_candidates {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set x_min [um [$box xMin]]
  set x_max [um [$box xMax]]
  for {set x $x_min} {$x < $x_max} {set x [expr {$x + $spare_sample_step}]} {
    lappend spare_samples [list $x $y $x_min $x_max]
    if {$x_max - $x_min >= $spare_min_row && $x >= $x_min + 3.0 && $x <= $x_max - 3.0} {
      lappend spare_candidates [list $x $y $x_min $x_max]
    }
  }
  lappend spare_samples [list $x_max $y $x_min $x_max]
}
if {[llength $spare_candidates] == 0} {
  utl::error FLW 70 "No rows for the spare cells."
}

# GRID

# Points (i, j) * reach with i + j even cover the plane with diamonds of
# radius reach, which is the Manhattan distance the check measures. A grid
# point off the rows moves to the nearest row point within half a reach, or
# is dropped, and the holes left near macros are filled below.
proc nearest_candidate {x y limit} {
  set best ""
  set best_distance $limit
  foreach candidate $::spare_candidates {
    lassign $candidate candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  return $best
}

set core [$spare_block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set columns [expr {int(ceil([um [$core dx]] / $spare_reach))}]
set grid_rows [expr {int(ceil([um [$core dy]] / $spare_reach))}]
set spare_sites {}
for {set row 0} {$row <= $grid_rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {$core_left + $column * $spare_reach}]
    set y [expr {$core_bottom + $row * $spare_reach}]
    set point [nearest_candidate $x $y [expr {$spare_reach / 2}]]
    if {$point ne ""} {
      lappend spare_sites [list x${column}y$row {*}$point]
    }
  }
}
set grid_sites [llength $spare_sites]

# FILL

# Each row point out of reach of every module gets one more module, at the row
# point near it that reaches the most uncovered points, or on the point itself
# where no long row is in reach.
proc covered {x y} {
  foreach site $::spare_sites {
    lassign $site name site_x site_y
    if {abs($site_x - $x) + abs($site_y - $y) <= $::spare_reach} {
      return 1
    }
  }
  return 0
}

set uncovered [lmap sample $spare_samples {expr {[covered {*}[lrange $sample 0 1]] ? [continue] : $sample}}]
set fill 0
while {[llength $uncovered] > 0} {
  set first [lindex $uncovered 0]
  lassign $first first_x first_y
  set nearby [lmap sample $uncovered {
    lassign $sample x y
    expr {abs($x - $first_x) + abs($y - $first_y) <= 2 * $spare_reach ? $sample : [continue]}
  }]
  set best $first
  set best_count 0
  set index 0
  foreach candidate $spare_candidates {
    lassign $candidate x y
    if {abs($x - $first_x) + abs($y - $first_y) > $spare_reach || [incr index] % 3 != 0} {
      continue
    }
    set count 0
    foreach sample $nearby {
      if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $spare_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  lappend spare_sites [list f$fill {*}$best]
  lassign $best x y
  set uncovered [lmap sample $uncovered {
    expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $spare_reach ? [continue] : $sample}
  }]
  incr fill
}
puts "Spares: $grid_sites modules on the grid and $fill to fill holes, reach $spare_reach um"

# MODULES

# A module lies in one row, centred on its site but within the row's ends.
# Its inputs are tied low and high in turn, so that both tie nets hold every
# gate of more than one input and the module stays together through
# improve_placement. A TIEHI on one load was carried 10 to 30 um off.
set module_width 0.0
foreach {kind master_name} $spare_cells {
  set master [$spare_db findMaster ${master_name}_ASAP7_75t_$flop_vt]
  if {$master eq "NULL"} {
    utl::error FLW 71 "No master ${master_name}_ASAP7_75t_$flop_vt for spare $kind."
  }
  set module_width [expr {$module_width + [um [$master getWidth]]}]
}

set spare_count 0
set spare_insts {}
set spare_tie_nets {}
foreach site $spare_sites {
  lassign $site name site_x site_y row_min row_max
  set low_net [odb::dbNet_create $spare_block spare_${name}_tie_lo]
  set high_net [odb::dbNet_create $spare_block spare_${name}_tie_hi]
  set x [expr {min(max($site_x - $module_width / 2, $row_min), $row_max - $module_width)}]
  set y [expr {$site_y - 0.135}]
  set input_count 0

  foreach {kind master_name} $spare_cells {
    set master [$spare_db findMaster ${master_name}_ASAP7_75t_$flop_vt]
    set inst [odb::dbInst_create $spare_block $master spare_${name}_$kind]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [um [$master getWidth]]}]

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$kind eq "tielo"} {
          $iterm connect $low_net
        } elseif {$kind eq "tiehi"} {
          $iterm connect $high_net
        }
      } elseif {[$iterm isInputSignal]} {
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $spare_clock_net
        } else {
          $iterm connect [expr {$input_count % 2 ? $high_net : $low_net}]
          incr input_count
        }
      }
    }

    lappend spare_insts [list $kind $inst]
    incr spare_count
  }
  lappend spare_tie_nets $low_net $high_net
}

# DONT TOUCH

# global_connect skips a dont_touch cell, so the supplies are joined first.
# The flop stays free, since the tree builder stops on a dont_touch sink
# (ODB-0370) and must hang it on the tree.
global_connect
foreach pair $spare_insts {
  lassign $pair kind inst
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}
puts "Spares: [llength $spare_sites] modules, $spare_count cells"
