# OUTLINE

# As tall as the two tile rows and the spine between them, and as wide as the
# area model needed at RTL freeze (43.47 um die). The spine centre sets where
# the broadcast and return pins go.
set spine 10.0
set file [open [file dirname $build_dir]/bse_tile/2_floorplan.rpt]
regexp -line {^die \S+ \S+ \S+ (\S+)} [read $file] -> tile_height
close $file

set margin 1.08
set die_height [expr {2 * $tile_height + $spine}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width 41.31
check_area_model [expr {$core_width * $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
make_outline [list 0 0 $die_width $die_height] \
  [list $margin $margin [expr {$margin + $core_width}] [expr {$die_height - $margin}]]

set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set spine_centre [expr {$tile_height + $spine / 2.0}]

# MEMORIES

# All three stand on the east side with their pins facing west into the logic.
# The scenario table takes the north end, and base PV with the base curve on
# top of it the south end, which leaves the east edge free around the spine.
set scenario_ram [lindex [insts_of_master fakeram_256x128] 0]
set pv_ram [lindex [insts_of_master fakeram_256x64] 0]
set curve_ram [lindex [insts_of_master fakeram7_128x64] 0]

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

lassign [master_size $scenario_ram] width height
place_macro -macro_name [$scenario_ram getName] -orientation R0 \
  -location [list [expr {$core_right - $width}] [expr {$core_top - $height - 0.048}]]

lassign [master_size $pv_ram] width height
place_macro -macro_name [$pv_ram getName] -orientation R0 \
  -location [list [expr {$core_right - $width}] $core_bottom]
set pv_top [um [[$pv_ram getBBox] yMax]]

# Abutted, the two macros left an M4 spacing marker where a wire passed their
# shared corner. Four rows between them, inside the rows' 2 um cut around
# macros, keep that corner clear without adding placement sites.
set macro_gap 1.08
lassign [master_size $curve_ram] width height
place_macro -macro_name [$curve_ram getName] -orientation R0 \
  -location [list [expr {$core_right - $width}] [expr {$pv_top + $macro_gap}]]

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# PINS

# Broadcast and return pins share about 20 um of the east edge, centred on the
# spine, on M4 and M6 at 0.096 um.
set return_pins {}
foreach tile {0 1 2 3} {
  lappend return_pins {*}[port_names [list rt${tile}_valid rt${tile}_last rt${tile}_data* rt${tile}_credit]]
}
set broadcast_pins [port_names {bc_valid bc_kind* bc_tile* bc_addr* bc_data*}]
set spine_pins [concat $broadcast_pins $return_pins]
set spine_start [expr {$spine_centre - 0.096 * [llength $spine_pins] / 2.0}]
place_pin_row $spine_pins right $spine_start 0.096 {M4 M6}

# Result pins at the north-east corner on M5, which crosses the scenario table.
set result_pins [port_names {res_valid res_last res_data* res_ready}]
set result_start [expr {$die_width - 1.0 - 0.192 * [llength $result_pins]}]
place_pin_row $result_pins top $result_start 0.192 {M5}

# Load, control, status, clock, reset and scan on the west edge.
set load_pins [port_names {ld_valid ld_ready ld_data*}]
set control_pins [port_names {cmd_* cfg_* sts_*}]
set test_pins [port_names {core_rst_n scan_en test_mode scan_in* scan_out*}]
set west_pins [concat $load_pins $control_pins $test_pins]
set west_start [expr {$die_height / 2.0 - 0.144 * [llength $west_pins] / 2.0}]
set y [place_pin_row $west_pins left $west_start 0.144 {M4 M6}]
place_pin_row {core_clk} left [expr {$y + 2.0}] 0.144 {M4}
