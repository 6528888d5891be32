source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 4
set fabric_chain 4

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# CLOCK DOMAINS

# A flop belongs to the clock port that its CLK reaches back to through
# buffers, inverters and clock gates.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Spare flops stay off the chains, since a metal-only change may take them.
set domain_flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domain_flops $port]} {
    utl::error FLW 22 "[$inst getName] is clocked from '$port', neither core_clk nor fab_clk."
  }
  dict lappend domain_flops $port [list $inst {*}[centre $inst]]
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable, nor on a flop that samples a port.
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc may_end_chain {flop} {
  set name [$flop getName]
  return [expr {![regexp {first_stage|\.stage\\?\[0\\?\]} $name] && ![samples_port $flop]}]
}

proc move_last_to_end {members chain} {
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && ![may_end_chain [lindex $members $index]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 23 "Chain $chain has no flop that may end it."
  }
  set last [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $last]]
}

# ORDER

# Every chain starts on the west edge. Its flops are taken in bands that run
# east from the edge and back, so a chain's two ends lie near the west edge.
proc serpentine {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $points]))}]
  set banded {}
  foreach point $points {
    lappend banded [list {*}$point [expr {int(([lindex $point 2] - $y_min) / $band)}]]
  }
  set ordered {}
  set eastward 1
  foreach index [lsort -integer -unique [lmap point $banded {lindex $point 3}]] {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 3 -integer $banded $index]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set eastward [expr {!$eastward}]
  }
  return [lmap point $ordered {lindex $point 0}]
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $groups
}

# STITCH

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc thread {net flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] [$flop getName]_scan]
  }
  return $net
}

proc place_at_port {buffer port} {
  global block
  set master [$buffer getMaster]
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_buffer {name port} {
  global block db buffer_cell
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
  place_at_port $buffer $port
  return $buffer
}

# Core chains run from scan_in[k] through the curve partition and the tiles
# as the RTL connects them. The top's own core flops, split into four bands by
# height, close each chain before its port buffer on the west edge, so the long
# way round the curve partition from the last tile ends on a flop's scan input
# with a full core cycle. Ending on the port instead, it missed the 300 ps
# output budget by up to 105 ps.
set lines {}
set core_points [lsort -real -index 2 [dict get $domain_flops core_clk]]
set chain 0
foreach band [split_even $core_points $core_chains] {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set output_buffer [driver_of [$scan_out getNet]]
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    utl::error FLW 24 "scan_out\[$chain\] has no port buffer."
  }
  # The port buffer drove a tie until now, so the placer put it anywhere: one
  # stood in the spine, 93 um from its pin, and its chain missed setup by 152 ps.
  place_at_port $output_buffer $scan_out
  set buffer_input [$output_buffer findITerm A]
  set net [$buffer_input getNet]
  $buffer_input disconnect
  set members [move_last_to_end [serpentine $band] $chain]
  $buffer_input connect [thread $net $members]
  lappend lines [format "chain %d partitions then top_flops %d first %s last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}

# Fabric chain: every fabric flop between scan_in[4] and scan_out[4]. The RTL
# ties scan_out[4] low. That tie goes, and a buffer drives the port.
set members [move_last_to_end [serpentine [dict get $domain_flops fab_clk]] $fabric_chain]
set scan_in [$block findBTerm "scan_in\[$fabric_chain\]"]
set scan_out [$block findBTerm "scan_out\[$fabric_chain\]"]
set input_buffer [port_buffer scan_in_buffer_$fabric_chain $scan_in]
[$input_buffer findITerm A] connect [net_of $scan_in "scan_in\[$fabric_chain\]"]
set net [thread [net_of [$input_buffer findITerm Y] scan_in_$fabric_chain] $members]

set out_net [$scan_out getNet]
foreach iterm [$out_net getITerms] {
  set tie [$iterm getInst]
  $iterm disconnect
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}
set output_buffer [port_buffer scan_out_buffer_$fabric_chain $scan_out]
[$output_buffer findITerm A] connect $net
[$output_buffer findITerm Y] connect $out_net
lappend lines [format "chain %d top_flops %d first %s last %s" $fabric_chain [llength $members] \
  [[lindex $members 0] getName] [[lindex $members end] getName]]

set file [open $build_dir/5_1_scan.chains w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# TEST MODE TREE

# Every sign-off mode and the flow hold test_mode constant, so port buffering
# and repair never touch its net. Left alone, one port drove five partitions
# and the west strip's gates over the whole die (0.87 ns of slew). It gets a
# tree of its own here: a root at the pin, a buffer for the strip's gates and
# one for the curve pin, and a branch that enters the spine at its west end and
# ends in one buffer between each pair of tile pins. No net spans more than
# about 100 um.
set test_tree {}
set test_cell BUFx4f_ASAP7_75t_R
set test_master [$db findMaster $test_cell]

proc test_buffer {name x y input_net loads} {
  global block test_master
  set core [$block getCoreArea]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$test_master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$test_master getHeight])}]
  set buffer [odb::dbInst_create $block $test_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  lappend ::test_tree $buffer $output_net
  return $output_net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set gate_loads {}
set partition_loads [dict create]
foreach iterm [$test_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_loads [$inst getName] $iterm
  } else {
    lappend gate_loads $iterm
  }
}
foreach name {u_curve u_tile0 u_tile1 u_tile2 u_tile3} {
  if {![dict exists $partition_loads $name]} {
    utl::error FLW 25 "test_mode does not reach $name."
  }
}

set micron [$block getDbUnitsPerMicron]
set port_box [[lindex [$test_port getBPins] 0] getBBox]
set root_net [test_buffer test_mode_root [$port_box xMax] [$port_box yMin] $test_net {}]

set x 0
set y 0
foreach iterm $gate_loads {
  lassign [pin_centre $iterm] pin_x pin_y
  set x [expr {$x + $pin_x}]
  set y [expr {$y + $pin_y}]
}
set count [llength $gate_loads]
test_buffer test_mode_strip [expr {$x / $count}] [expr {$y / $count}] $root_net $gate_loads

set curve_pin [dict get $partition_loads u_curve]
lassign [pin_centre $curve_pin] pin_x pin_y
test_buffer test_mode_curve [expr {$pin_x - 3 * $micron}] $pin_y $root_net [list $curve_pin]

# The spine runs between the tile rows, east of the curve partition.
set curve_box [[$block findInst u_curve] getBBox]
set upper_box [[$block findInst u_tile0] getBBox]
set lower_box [[$block findInst u_tile2] getBBox]
set spine_y [expr {([$upper_box yMin] + [$lower_box yMax]) / 2}]
set spine_net [test_buffer test_mode_spine [expr {[$curve_box xMax] + $micron}] $spine_y $root_net {}]

set west_pins [list [dict get $partition_loads u_tile0] [dict get $partition_loads u_tile2]]
lassign [pin_centre [lindex $west_pins 0]] west_x
test_buffer test_mode_tiles02 $west_x $spine_y $spine_net $west_pins

set east_pins [list [dict get $partition_loads u_tile1] [dict get $partition_loads u_tile3]]
lassign [pin_centre [lindex $east_pins 0]] east_x
set middle_net [test_buffer test_mode_spine_east [expr {($west_x + $east_x) / 2}] $spine_y $spine_net {}]
test_buffer test_mode_tiles13 $east_x $spine_y $middle_net $east_pins
puts "test_mode tree: 7 buffers, [llength $gate_loads] strip gates and 5 partition pins"

# LEGALIZE

global_connect
detailed_placement
check_placement -verbose

# Repair must not resize or remove the test_mode tree, which it cannot time.
# This comes after global_connect, which skips cells that are dont_touch.
foreach object $test_tree {
  $object setDoNotTouch 1
}
write_checkpoint 5_1_scan
