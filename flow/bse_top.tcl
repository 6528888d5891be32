# OUTLINE

# From west to east: the strip of top logic, the curve partition and two tile
# columns. The tile rows stand either side of the spine, with the result
# channel above the upper row.
set tiles [insts_of_master bse_tile]
set curve [lindex [insts_of_master bse_curve] 0]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set curve_width [um [[$curve getMaster] getWidth]]
set curve_height [um [[$curve getMaster] getHeight]]

set margin 1.08
set spine 10.0
set result_channel 4.0
set channel 2.16

# The strip holds the top logic at the target utilization over the full height.
set core_height [expr {2 * $tile_height + $spine + $result_channel}]
set strip_width [snap [expr {max(10.0, $placed_cell_area / $target_utilization / $core_height)}]]
set core_width [expr {$strip_width + $channel + $curve_width + 2 * ($channel + $tile_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
make_outline [list 0 0 $die_width $die_height] \
  [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# PARTITIONS

# The upper tiles stand at R0 and the lower ones at MX, so every port edge faces
# the spine. The curve spans both rows with its spine pins level with the spine.
set curve_x [expr {$margin + $strip_width + $channel}]
set column_x [list \
  [expr {$curve_x + $curve_width + $channel}] \
  [expr {$curve_x + $curve_width + 2 * $channel + $tile_width}]]
set lower_y $margin
set upper_y [expr {$margin + $tile_height + $spine}]

place_macro -macro_name [$curve getName] -location [list $curve_x $margin] -orientation R0
foreach tile $tiles location [list \
    [list [lindex $column_x 0] $upper_y R0] \
    [list [lindex $column_x 1] $upper_y R0] \
    [list [lindex $column_x 0] $lower_y MX] \
    [list [lindex $column_x 1] $lower_y MX]] {
  lassign $location x y orient
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient
}

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# PINS

# Load, AHB, clocks, resets and scan on the west edge, results on the east edge
# at the end of the result channel.

# ld_valid selects or enables all 512 flops of the load station, so the
# handshake pins sit in the middle of the data pins.
set load_data [port_names {ld_data*}]
set load_pins [concat [lrange $load_data 0 127] {ld_valid ld_ready} [lrange $load_data 128 end]]
set bus_pins [port_names {ahb_*}]
set test_pins [port_names {fab_rst_n scan_en test_mode scan_in* scan_out*}]
set west_pins [concat $load_pins $bus_pins $test_pins]
set west_start [expr {$die_height / 2.0 - 0.192 * [llength $west_pins] / 2.0}]
set y [place_pin_row $west_pins left $west_start 0.192 {M4 M6}]
place_pin_row {fab_clk} left [expr {$y + 2.0}] 2.0 {M4}

# core_clk enters on the north edge over the channel between the tile
# columns. The curve partition cuts the west strip off from the spine, so a
# clock from the west edge reached the far tiles only around it, and all other
# registers had to wait for that.
place_pin_row {core_clk} top [expr {[lindex $column_x 1] - $channel / 2.0}] 0.192 {M5}

# core_rst_n enters at the north end of the west edge, beside its synchronizer.
place_pin_row {core_rst_n} left [expr {$die_height - $margin - 1.0}] 0.192 {M4}

# The result pins fit between the upper tiles and the die edge at one M6
# track apart, so none of them faces the side of u_tile1.
set result_pins [port_names {res_valid res_last res_data* res_ready}]
set result_start [expr {$upper_y + $tile_height + 0.5}]
place_pin_row $result_pins right $result_start 0.064 {M4 M6}

# FENCES

# Each unit of top logic is fenced where the floorplan puts it. A fence holds
# the unit's registers, found by name, and every gate whose loads all lie in
# that fence. The fences act in global placement only. The placer keeps every
# other cell out of them, which includes the port buffers, so free rows are
# left beside the fences that face port pins.
#
# The core reset's station register stays with the synchronizer, and each
# unit's local reset register with its unit. Left free, the station went to
# the middle of its loads in the spine in run 35, and the synchronizer's
# output, which also gates ld_ready in the strip, followed it there and came
# back round the curve partition (-158.3 ps at the tree stage).
set units {
  load_station {u_load_station. core_rst_load_n$}
  core_crossing {u_cmd_core. core_rst_cmd_n$}
  core_reset {u_core_reset_sync. core_rst_station_n$}
  fabric_crossing {u_ahb_slave. u_cmd_fabric. u_fab_reset_sync.}
  result_station0 {u_result_station0. core_rst_result_n[0]$}
  result_station1 {u_result_station1. core_rst_result_n[1]$}
  return_station0 {u_return_station0. core_rst_return_n[0]$}
  return_station1 {u_return_station1. core_rst_return_n[1]$}
  return_station2 {u_return_station2. core_rst_return_n[2]$}
  return_station3 {u_return_station3. core_rst_return_n[3]$}
}

set owner [dict create]
foreach {unit prefixes} $units {
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        dict set owner $inst $unit
      }
    }
  }
}

# Grow each unit back through the gates that feed only that unit.
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set units_fed {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend units_fed port
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst} {
          continue
        }
        if {[dict exists $owner $load_inst]} {
          lappend units_fed [dict get $owner $load_inst]
        } else {
          lappend units_fed free
        }
      }
    }
    set units_fed [lsort -unique $units_fed]
    if {[llength $units_fed] == 1 && $units_fed ni {port free}} {
      dict set owner $inst $units_fed
      set grown 1
    }
  }
}

# Synthesis buffers are removed before global placement, so they are not
# counted in a unit's area.
foreach {unit prefixes} $units {
  set unit_area($unit) 0.0
}
dict for {inst unit} $owner {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    set unit_area($unit) [expr {$unit_area($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Each fence is sized so that its synthesized cells fill 40% of it. That
# leaves room for the placer's padding and the larger scan flops, and keeps
# every fence below the global placement density of 0.60, which the placer
# enforces inside a fence as well.
set fence_utilization 0.40
set row_height 0.27
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Tapcell cuts the rows 2 um around each partition. Fences stay on rows.
set row_halo 2.0
set channel_bottom [snap [expr {$upper_y + $tile_height + $row_halo}]]
set channel_height [expr {$core_top - $channel_bottom}]
set spine_bottom [snap [expr {$lower_y + $tile_height + $row_halo}]]
set spine_rows [expr {int(($upper_y - $row_halo - $spine_bottom) / $row_height + 1e-6)}]
set half_rows [expr {$spine_rows / 2}]
set half_height [expr {$half_rows * $row_height}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]

proc fence_length {unit depth} {
  return [snap [expr {$::unit_area($unit) / $::fence_utilization / $depth}]]
}

# The strip keeps a column of 1.62 um along the west edge free for the port
# buffers. The load station is centred on its pins, and the crossing stands
# above it, next to the AHB pins and the curve's control pins.
set strip_left [expr {$core_left + 1.62}]
set strip_right [expr {$core_left + $strip_width}]
set strip_depth [expr {$strip_right - $strip_left}]
set load_middle [expr {$west_start + 0.192 * [llength $load_pins] / 2.0}]
set load_length [fence_length load_station $strip_depth]
set load_bottom [snap [expr {$load_middle - $load_length / 2.0}]]
set core_crossing_bottom [expr {$load_bottom + $load_length}]
set fabric_crossing_bottom [expr {$core_crossing_bottom + [fence_length core_crossing $strip_depth]}]
set fence_box(load_station) [list $strip_left $load_bottom $strip_right $core_crossing_bottom]
set fence_box(core_crossing) [list $strip_left $core_crossing_bottom $strip_right $fabric_crossing_bottom]
set fence_box(fabric_crossing) [list $strip_left $fabric_crossing_bottom $strip_right \
  [expr {$fabric_crossing_bottom + [fence_length fabric_crossing $strip_depth]}]]

# The core reset synchronizer gates res_valid at the east edge as well as
# ld_ready, so it stands at the north end of the strip, nearest the channel.
set fence_box(core_reset) [list $strip_left [expr {$core_top - [fence_length core_reset $strip_depth]}] \
  $strip_right $core_top]

# The first result station starts over the curve, east of the strip, and the
# last one ends 6.48 um short of the east edge, where the result port buffers
# go.
set station0_left $strip_right
set station1_right [expr {$core_right - 6.48}]
set fence_box(result_station0) [list $station0_left $channel_bottom \
  [expr {$station0_left + [fence_length result_station0 $channel_height]}] $core_top]
set fence_box(result_station1) [list [expr {$station1_right - [fence_length result_station1 $channel_height]}] \
  $channel_bottom $station1_right $core_top]

# Each return station stands in the half of the spine next to its tile,
# centred on the tile's return pins. The middle row stays free.
foreach index {0 1 2 3} {
  set tile [$block findInst u_tile$index]
  set xs {}
  foreach iterm [$tile getITerms] {
    if {[string match rt_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [um $x]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set length [fence_length return_station$index $half_height]
  set left [snap [expr {$middle - $length / 2.0}]]
  if {[$tile getOrient] eq "MX"} {
    set bottom $spine_bottom
  } else {
    set bottom [expr {$spine_top - $half_height}]
  }
  set fence_box(return_station$index) [list $left $bottom [expr {$left + $length}] [expr {$bottom + $half_height}]]
}

foreach {unit prefixes} $units {
  lassign $fence_box($unit) x1 y1 x2 y2
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $unit]
  set members 0
  dict for {inst owner_unit} $owner {
    if {$owner_unit eq $unit} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Fence %s: %d cells, %.1f um2 in %.2f %.2f %.2f %.2f" $unit $members $unit_area($unit) $x1 $y1 $x2 $y2]
}
