# OUTLINE

# Square core, with a margin of four rows for the pins. The outline is fixed
# at the size that the area model gave at RTL freeze (113.94 um die), since
# the top's floorplan and the locked outline stand on it. A later RTL change
# that moves the model across a row step keeps it.
set margin 1.08
set core_side 111.78
check_area_model [expr {$core_side * $core_side}]
set die_side [expr {$core_side + 2 * $margin}]
make_outline [list 0 0 $die_side $die_side] \
  [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# CASHFLOW BANKS

# Two full-height columns of two. The west column is mirrored so that the pins
# of both columns face the pipe in the centre.
set banks [insts_of_master fakeram_256x64]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set low_y $core_bottom
set high_y [expr {$core_top - $bank_height - 0.048}]

foreach bank $banks location [list \
    [list $west_x $low_y MY] \
    [list $west_x $high_y MY] \
    [list $east_x $low_y R0] \
    [list $east_x $high_y R0]] {
  lassign $location x y orient
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
}

# CURVE TABLE

# South of centre, beside the broadcast pins, mirrored so its pins face east
# into the pipe. That leaves about 10 um in front of the west banks' pins.
set table [lindex [insts_of_master fakeregfile_128x64] 0]
place_macro -macro_name [$table getName] -location {27.0 2.0} -orientation MY

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# PINS

# Every pin is on the south edge. Broadcast and return take the west half,
# which is the end nearest the curve partition in all four instances.
set broadcast_pins [port_names {bc_valid bc_kind* bc_tile* bc_addr* bc_data*}]
set return_pins [port_names {rt_valid rt_last rt_data* rt_credit}]
set control_pins [port_names {tile_id* core_rst_n scan_en test_mode scan_in* scan_out*}]

# Neighbouring pins alternate between M5 and M3, 0.24 um apart.
set x [expr {$core_left + $bank_width + 3.0}]
set x [place_pin_row $broadcast_pins bottom $x 0.24 {M5 M3}]
place_pin_row $return_pins bottom [expr {$x + 1.0}] 0.24 {M5 M3}

set centre [expr {$die_side / 2.0}]
place_pin_row {core_clk} bottom [expr {$centre + 2.0}] 0.288 {M5}
place_pin_row $control_pins bottom [expr {$centre + 6.0}] 0.288 {M5 M3}
