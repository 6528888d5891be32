source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/5_1_scan.odb {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
set clock_net [[$block findBTerm core_clk] getNet]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_$flop_vt]
set delay_master [$db findMaster BUFx2_ASAP7_75t_$flop_vt]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# CHANNELS

# The curve partition spans the core's height west of the tiles, and the
# partitions take M1 to M6 over their whole area. Clock paths from the pin on
# the north edge therefore run along the north channel, then down the west
# strip or down over an upper tile on M7 to the spine, with buffers only where
# rows are: in the strip, the north channel and the spine.
set curve_box [[$block findInst u_curve] getBBox]
set upper_box [[$block findInst u_tile0] getBBox]
set lower_box [[$block findInst u_tile2] getBBox]
set core [$block getCoreArea]
set strip_x [expr {([$core xMin] + [$curve_box xMin]) / 2}]
set north_y [expr {([$upper_box yMax] + [$core yMax]) / 2}]
set spine_y [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]

proc region {x y} {
  global curve_box upper_box
  if {$x < [$curve_box xMin]} {
    return strip
  }
  if {$y > [$upper_box yMax]} {
    return north
  }
  return spine
}

# A feed to the spine goes down the nearer of the two channels that meet it:
# the one beside the curve and the one between the tile columns. Run 24 drew
# each of those feeds straight down over a tile, where there are no rows for
# a buffer, and detailed routing took them round by the channels instead:
# 230 um behind one buffer, with 0.37 ns of slew at the next.
set drop_xs [list \
  [expr {([$curve_box xMax] + [$upper_box xMin]) / 2}] \
  [expr {([$upper_box xMax] + [[[$block findInst u_tile1] getBBox] xMin]) / 2}]]

proc drop_x {x} {
  return [lindex [lsort -real -index 1 [lmap drop $::drop_xs {list $drop [expr {abs($drop - $x)}]}]] 0 0]
}

# Corners of the route from the trunk in the north channel to a point, the
# point last. The foot of a channel is a corner that always gets a buffer.
proc route_corners {to} {
  global strip_x north_y spine_y
  lassign $to to_x to_y
  switch [region $to_x $to_y] {
    strip {return [list [list $strip_x $north_y] [list $strip_x $to_y] $to]}
    north {return [list [list $to_x $north_y] $to]}
    spine {
      set x [drop_x $to_x]
      return [list [list $x $north_y] [list $x $spine_y] [list $to_x $spine_y] $to]
    }
  }
}

# Buffer points every step along the corners where rows are, and one at the
# foot of each channel.
proc buffer_points {from corners step} {
  set points {}
  set walked 0.0
  set last $from
  foreach corner $corners {
    lassign $last x0 y0
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$step - $walked}]} {$along < $length} {set along [expr {$along + $step}]} {
      set x [expr {$x0 + ($x1 - $x0) * $along / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $along / $length}]
      if {[region $x $y] ne "spine" || $y < [$::upper_box yMin]} {
        lappend points [list $x $y]
      }
    }
    set walked [expr {fmod($walked + $length, $step)}]
    if {$x0 == $x1 && $y0 > $y1 && [region $x1 $y1] eq "spine" && $corner ne [lindex $corners end]} {
      lappend points $corner
      set walked 0.0
    }
    set last $corner
  }
  return $points
}

# PARTITION CLOCK PINS

# Each partition's registers sit behind its own tree, whose mean latency its
# slow view reports. The pins are fed by the flow, not the tree builder, which
# put them on a macro tree of its own and left the top's registers 110 ps
# apart.
set partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}

proc view_latency {name} {
  set file [open [file dirname $::build_dir]/$name/views/${name}_slow.rpt]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_latency_ps (\S+)} $text -> latency]} {
    utl::error FLW 32 "No mean latency in the slow view report of $name."
  }
  return $latency
}

# UNIT TAPS

# Each fenced unit of the top gets a tap buffer at the centre of its flops,
# and the tree builder builds a tree below each tap alone. A core flop of no
# unit joins the nearest tap.
set unit_prefixes {
  load_station u_load_station
  core_crossing u_cmd_core
  core_reset u_core_reset_sync
  result_station0 u_result_station0
  result_station1 u_result_station1
  return_station0 u_return_station0
  return_station1 u_return_station1
  return_station2 u_return_station2
  return_station3 u_return_station3
}

set unit_flops [dict create]
set loose {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set unit ""
  foreach {name prefix} $unit_prefixes {
    if {[string match $prefix.* [$inst getName]]} {
      set unit $name
    }
  }
  if {$unit eq ""} {
    lappend loose $iterm
  } else {
    dict lappend unit_flops $unit $iterm
  }
}

set tap_nets {}
set tap_inputs [dict create]
dict for {unit iterms} $unit_flops {
  set xs [lmap iterm $iterms {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [centre [$iterm getInst]] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set net [add_buffer clock_tap_$unit $tap_master $x $y $clock_net]
  dict set tap_inputs $unit [[$block findInst clock_tap_$unit] findITerm A]
  dict set tap_xy $unit [list $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}
foreach iterm $loose {
  lassign [centre [$iterm getInst]] x y
  set nearest ""
  set best 1e18
  dict for {unit xy} $tap_xy {
    lassign $xy tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $unit
    }
  }
  $iterm disconnect
  $iterm connect [[[$block findInst clock_tap_$nearest] findITerm Y] getNet]
  puts "Clock tree: [[$iterm getInst] getName] joins the $nearest tap"
}

# TREES BELOW THE TAPS

set fabric_net [[$block findBTerm fab_clk] getNet]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$flop_vt \
  -buf_list [list BUFx4_ASAP7_75t_$flop_vt BUFx8_ASAP7_75t_$flop_vt BUFx12f_ASAP7_75t_$flop_vt] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -clk_nets [lmap net [concat $tap_nets [list $fabric_net]] {$net getName}]

# FEEDS

# A trunk runs both ways along the north channel from a buffer under the pin,
# with a buffer every 60 um. Every tap and partition pin is fed by a branch
# from the nearest trunk buffer, with a buffer every 80 um on the way and one
# at its end. Separate feeds from one root buffer loaded it with 1.1 mm of
# wire and shared nothing that the timing could count as common.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_xy [list [$port_box xMin] $north_y]
set feed_root [add_buffer clock_feed_root $tap_master {*}$root_xy $clock_net]

set ends [dict create]
dict for {unit input} $tap_inputs {
  $input disconnect
  dict set ends $unit [list $input [dict get $tap_xy $unit]]
}

# A partition pin's feed ends 1.5 um outside the partition's edge.
set pin_ends [dict create]
foreach iterm $partition_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set margin [ord::microns_to_dbu 1.5]
  set distances [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    west {set x [expr {[$box xMin] - $margin}]}
    east {set x [expr {[$box xMax] + $margin}]}
    south {set y [expr {[$box yMin] - $margin}]}
    north {set y [expr {[$box yMax] + $margin}]}
  }
  dict set pin_ends [[$iterm getInst] getName] [list $iterm [list $x $y]]
}

# SPINE POINT

# The four tiles are fed from one buffer at the foot of the channel between
# the tile columns. Run 31 fed them by four long branches down that 2 um
# channel, which were balanced on global routes, but detailed routing drew
# the lower tiles' branches longer and clocked their registers 27 to 30 ps
# after the upper tiles' at SS (23 ps at FF). Below the common point the four
# branches are mirror images, so they stay balanced at every corner, and the
# branch to the spine is balanced as one.
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set spine_xy [list [lindex $drop_xs 1] $spine_y]
set spine_buffer [odb::dbInst_create $block $tap_master clock_spine]
$spine_buffer setLocation [expr {round([lindex $spine_xy 0])}] [expr {round([lindex $spine_xy 1])}]
$spine_buffer setPlacementStatus PLACED
set spine_net [odb::dbNet_create $block clock_spine_net]
$spine_net setSigType CLOCK
[$spine_buffer findITerm Y] connect $spine_net
dict set ends tiles [list [$spine_buffer findITerm A] $spine_xy]

foreach {side pair} {west {u_tile0 u_tile2} east {u_tile1 u_tile3}} {
  set pair_x [expr {([lindex [dict get $pin_ends [lindex $pair 0]] 1 0] + [lindex [dict get $pin_ends [lindex $pair 1]] 1 0]) / 2}]
  set pair_net [add_buffer clock_spine_$side $tap_master $pair_x $spine_y $spine_net]
  foreach tile $pair {
    lassign [dict get $pin_ends $tile] iterm xy
    $iterm connect [add_buffer clock_feed_${tile}_0 $tap_master {*}$xy $pair_net]
  }
}

dict for {name end} $pin_ends {
  if {$name ni $tiles} {
    dict set ends $name $end
  }
}

# Where each end leaves the trunk
proc branch_x {xy} {
  lassign $xy x y
  switch [region $x $y] {
    strip {return $::strip_x}
    spine {return [drop_x $x]}
  }
  return $x
}

set branch_xs [lmap end [dict values $ends] {branch_x [lindex $end 1]}]
set trunk [list [list [lindex $root_xy 0] $feed_root]]
set trunk_step [ord::microns_to_dbu 60.0]
foreach {side limit} [list west [tcl::mathfunc::min {*}$branch_xs] east [tcl::mathfunc::max {*}$branch_xs]] {
  set net $feed_root
  set x [lindex $root_xy 0]
  set index 0
  while {abs($limit - $x) > $trunk_step / 2} {
    set x [expr {$side eq "west" ? max($limit, $x - $trunk_step) : min($limit, $x + $trunk_step)}]
    set net [add_buffer clock_trunk_${side}_$index $tap_master $x $north_y $net]
    lappend trunk [list $x $net]
    incr index
  }
}

set step [ord::microns_to_dbu 80.0]
dict for {name end} $ends {
  lassign $end iterm xy
  set start_x [branch_x $xy]
  set entry [lindex [lsort -real -index 0 [lmap point $trunk {list [expr {abs([lindex $point 0] - $start_x)}] {*}$point}]] 0]
  lassign $entry distance entry_x net
  # Each branch starts with a buffer beside the trunk. Fed straight from a
  # trunk buffer, the branches that cross an upper tile loaded it with 240 um
  # of channel wire and reached their first buffer at 0.38 ns of slew.
  set start [list $start_x $north_y]
  set index 0
  foreach point [concat [list $start] [buffer_points $start [route_corners $xy] $step] [list $xy]] {
    set net [add_buffer clock_feed_${name}_$index $tap_master {*}$point $net]
    incr index
  }
  $iterm connect $net
  dict set ends $name [list $iterm $xy $index]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE

# A tap's edge is the mean arrival at its flops, a partition's the arrival at
# its pin plus its own tree's latency. Every feed is slowed by buffers at its
# end to the latest edge.
proc edge {name} {
  if {$name eq "tiles"} {
    return [tcl::mathfunc::max {*}[lmap tile $::tiles {edge $tile}]]
  }
  set inst [$::block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
    return [expr {$arrival + [view_latency [[$inst getMaster] getName]]}]
  }
  return [tap_mean $name]
}

proc tap_mean {unit} {
  set arrivals {}
  foreach iterm [all_tap_flops $unit] {
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Flops below a tap, through the tree's buffers
proc all_tap_flops {unit} {
  set found {}
  set nets [list [[[$::block findInst clock_tap_$unit] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
          lappend found $iterm
        } elseif {[string match BUF* [$master getName]]} {
          # Dummy loads of the tree builder drive nothing.
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set edges [dict create]
dict for {name end} $ends {
  dict set edges $name [edge $name]
}
set target [tcl::mathfunc::max {*}[dict values $edges]]
puts [format "Clock tree: edges before balancing %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $edges]] $target]

# The load station's skid takes ld_valid straight from its pin into some 250
# flops, and its inputs count from the engine's mean register arrival. Flat
# timing of run 23 put that mean 30 ps after the top's own registers, and the
# skid's inputs at -17.2 ps, so the station's branch is made 25 ps later than
# the rest. Its only other paths go to the curve partition's ld_* pins, which
# had over 500 ps of slack.
#
# The second result station takes res_ready straight from its pin into the
# enables of its 65 data flops in the same way. With the tiles fed from the
# spine, a trial put that path at -23.3 ps after routing (+11.7 ps on run 31's
# placement), so that branch is made 40 ps later too. Its other paths had
# +84.7 ps (res_valid) and +179.5 ps (to the first station) in that trial.
set offsets [dict create load_station 25.0 result_station1 40.0]
proc offset {name} {
  return [expr {[dict exists $::offsets $name] ? [dict get $::offsets $name] : 0.0}]
}
proc branch_target {name} {
  return [expr {$::target + [offset $name]}]
}

set step_delay 20.0
set step_delays [dict create]
dict for {name end} $ends {
  lassign $end iterm xy index
  set added 0
  while {[branch_target $name] - [edge $name] >= 0.5 * $step_delay && $added < 30} {
    set before [edge $name]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [add_buffer clock_feed_${name}_$index $delay_master {*}$xy $net]
    incr index
    incr added
    detailed_placement
    estimate_parasitics -placement
    set step_delay [expr {max(5.0, [edge $name] - $before)}]
  }
  puts [format "Clock tree: %s at %.1f ps after %d delay buffers" $name [edge $name] $added]
  dict set ends $name [list $iterm $xy $index]
  dict set step_delays $name $step_delay
}
global_connect

# BALANCE ON ROUTED WIRES

# The long feeds run where the channels let them, and on a trial their global
# routes made the far tiles 85 ps later than the placement estimate while the
# nearer edges moved by 10 to 36 ps. Each feed gets the delay buffers that its
# gap to the latest edge calls for on globally routed wires, in up to three
# rounds.
for {set round 0} {$round < 3} {incr round} {
  global_route
  estimate_parasitics -global_routing
  set edges [dict create]
  dict for {name end} $ends {
    dict set edges $name [edge $name]
  }
  set target [tcl::mathfunc::max {*}[lmap {name value} $edges {expr {$value - [offset $name]}}]]
  puts [format "Clock tree: routed edges %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $edges]] $target]
  set added 0
  dict for {name end} $ends {
    lassign $end iterm xy index
    set count [expr {int(round(([branch_target $name] - [dict get $edges $name]) / [dict get $step_delays $name]))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect [add_buffer clock_feed_${name}_$index $delay_master {*}$xy $net]
      incr index
      incr added
    }
    dict set ends $name [list $iterm $xy $index]
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}

# The last round's buffers are measured on a route of their own, so the report
# gives every edge as balanced.
if {$added > 0} {
  global_route
  estimate_parasitics -global_routing
}
set routed_edges [dict create]
set branch_lines {}
dict for {name end} $ends {
  dict set routed_edges $name [edge $name]
  lappend branch_lines [format "clock_branch %s routed_edge_ps %.1f step_ps %.1f feed_buffers %d" $name \
    [dict get $routed_edges $name] [dict get $step_delays $name] [llength [get_cells -quiet clock_feed_${name}_*]]]
}
foreach tile $tiles {
  lappend branch_lines [format "clock_branch %s routed_edge_ps %.1f below clock_spine" $tile [edge $tile]]
}
puts [format "Clock tree: routed edges after the last round %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $routed_edges]] [tcl::mathfunc::max {*}[dict values $routed_edges]]]
global_connect

# SCAN REORDER

# Shift paths between flops on different leaves of the tree needed hold
# buffers, and those within a leaf did not. The top's part of each chain is
# stitched again with the flops of a leaf together. The last flop stays last.
# That part ends at the chain's scan_out buffer, and starts where a walk back
# from there along the scan inputs leaves the top's flops.
#
# That part starts at a tile, east of the curve partition, and ends on the
# west edge. Stitched by height, run 24's chains went between the strip and
# the spine several times each, round the curve. The leaves in the spine now
# come first, from east to west, then those in the north channel, from east
# to west, and then those in the strip, from north to south, so a chain
# reaches the strip once, along the north channel where it can.
proc segment_start {port} {
  set buffer [lindex [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set net [[$driver findITerm SI] getNet]
  }
}

# Leaves of one region in walking order, each with its flops
proc ordered_leaves {leaves region} {
  set keyed {}
  dict for {leaf flops} $leaves {
    set xs [lmap flop $flops {lindex [centre $flop] 0}]
    set ys [lmap flop $flops {lindex [centre $flop] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[region $x $y] eq $region} {
      lappend keyed [list [expr {$region eq "strip" ? $y : $x}] $flops]
    }
  }
  return [concat {*}[lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]]
}

# Buffers that placement repair put on the way from the tile to the old first
# top flop go, since that flop may now be elsewhere: left in, one chain went
# from the spine to the strip by them and back to the north channel.
proc unbuffer_start {net} {
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0 || [$driver isDoNotTouch]
        || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input_net [[$driver findITerm A] getNet]
    # A port keeps its buffer.
    if {[llength [$input_net getBTerms]] > 0} {
      return $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    puts "Scan reorder: [$driver getName] removed from the start of a chain"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [unbuffer_start [segment_start [$block findBTerm "scan_out\[$chain\]"]]]
  set members {}
  set net $start
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  set leaves [dict create]
  foreach flop [lrange $members 0 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set order {}
  foreach part {spine north strip} {
    lappend order {*}[ordered_leaves $leaves $part]
  }
  lappend order [lindex $members end]
  if {[llength $order] != [llength $members]} {
    utl::error FLW 62 "Chain $chain lost flops in the reorder."
  }
  set net $start
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  puts "Scan reorder: chain $chain of [llength $members] flops over [dict size $leaves] leaves"
}

# SPARE FLOP CLOCKS

# A spare flop joins the nearest tap, and the tree builder can leave it at the
# far end of a leaf. In run 52 spare_x10y4_flop stood 79 um from its leaf
# buffer and its clock pin reached 62.7 ps at TT, over the 60 ps limit. A
# spare's data input is tied and its output unused, so its clock needs no
# balance, and a repeater halfway splits each such wire in two. The
# repeater's name must not begin with spare_, which marks the spare cells.
set spare_repeater_master [$db findMaster BUFx4_ASAP7_75t_$flop_vt]
set spare_repeaters 0
foreach inst [$block getInsts] {
  if {![string match spare_*flop [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 36 "The clock of [$inst getName] has no driving cell."
  }
  lassign [centre $inst] x y
  lassign [centre $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 40]} {
    continue
  }
  set repeater_net [add_buffer clock_repeater_[$inst getName] $spare_repeater_master \
    [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] $net]
  $clock_pin disconnect
  $clock_pin connect $repeater_net
  incr spare_repeaters
}
puts "Clock tree: $spare_repeaters spare flops behind a repeater"

# CROSSINGS

source $flow_dir/crossings_top.tcl
set crossing_kept [cut_crossings crossing]
detailed_placement
global_connect
keep_crossings $crossing_kept
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# REPAIR

# Run 24 met the slew limit on estimated wires and broke it on extracted ones
# by up to 0.11 ns on straight spine wires of 160 um from the curve's pins,
# so the top repairs with a fifth of each limit to spare.
repair_design_crossings -verbose -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100 -setup_margin 20
estimate_parasitics -placement
repair_timing -hold -verbose -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100 -setup_margin 20
detailed_placement
check_placement -verbose
global_connect

# Repair must not have made a new crossing. If it has, that net is cut too,
# and the pieces are repaired.
set cut_before $crossings_cut
set late_kept [cut_crossings crossing_late]
if {$crossings_cut > $cut_before} {
  detailed_placement
  global_connect
  keep_crossings $late_kept
  estimate_parasitics -placement
  repair_design_crossings -verbose -slew_margin 20 -cap_margin 20
  detailed_placement
  check_placement -verbose
  global_connect
}
estimate_parasitics -placement

# REPORTS

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

set clock_pin_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set clock_pin_slew [expr {max($clock_pin_slew, [get_property $pin slew_max])}]
}
set final_edges [lmap name [dict keys $ends] {edge $name}]

set file [open $build_dir/6_1_cts.rpt w]
puts $file "level $level"
puts $file [format "worst_slack_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $file [format "tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $file [format "worst_hold_slack_fast_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $file [format "worst_hold_slack_slow_ps %.1f" [sta::worst_slack -min -scene slow]]
puts $file [format "clock_edges_slow_ps %.1f %.1f" [tcl::mathfunc::min {*}$final_edges] [tcl::mathfunc::max {*}$final_edges]]
puts $file [format "clock_edges_routed_slow_ps %.1f %.1f" [tcl::mathfunc::min {*}[dict values $routed_edges]] [tcl::mathfunc::max {*}[dict values $routed_edges]]]
puts $file [join $branch_lines "\n"]
puts $file [format "clock_pin_slew_max_ps %.1f" $clock_pin_slew]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file "cells $cells"
puts $file "hold_buffers $hold_buffers"
puts $file "crossings_cut $crossings_cut"
puts $file "crossings_left [llength [crossing_nets]]"
close $file

set paths $build_dir/6_1_cts.paths
report_clock_skew -setup -scenes slow > $paths
report_clock_skew -hold -scenes fast >> $paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $paths
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
report_design_area

write_checkpoint 6_1_cts
