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
set load_pins [port_names {ld_valid ld_ready ld_data*}]
set bus_pins [port_names {ahb_*}]
set test_pins [port_names {core_rst_n fab_rst_n scan_en test_mode scan_in* scan_out*}]
set west_pins [concat $load_pins $bus_pins $test_pins]
set west_start [expr {$die_height / 2.0 - 0.192 * [llength $west_pins] / 2.0}]
set y [place_pin_row $west_pins left $west_start 0.192 {M4 M6}]
place_pin_row {core_clk fab_clk} left [expr {$y + 2.0}] 2.0 {M4}

set result_pins [port_names {res_valid res_last res_data* res_ready}]
set result_start [expr {$die_height - $margin - 0.096 * [llength $result_pins]}]
place_pin_row $result_pins right $result_start 0.096 {M4 M6}
