source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 0
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$port getName]]} {
    incr chain_count
  }
}

# SCAN FLOPS

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose D comes straight from a port, through buffers at most, is the
# first stage behind that port. Behind an asynchronous port that stage can go
# metastable, so no chain ends on one. The partition inputs are synchronous,
# but the rule is kept for every port.
proc samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# SCAN PIN EDGE

# Positions are taken along the edge with the scan pins and away from it.
proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
lassign [pin_centre [$block findBTerm "scan_in\[0\]"]] pin_x pin_y
set edge_distance [dict create \
  bottom [expr {$pin_y - [$die yMin]}] \
  top [expr {[$die yMax] - $pin_y}] \
  left [expr {$pin_x - [$die xMin]}] \
  right [expr {[$die xMax] - $pin_x}]]
set scan_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]

proc along_and_away {x y} {
  global scan_edge die
  switch $scan_edge {
    bottom {return [list $x [expr {$y - [$die yMin]}]]}
    top {return [list $x [expr {[$die yMax] - $y}]]}
    left {return [list $y [expr {$x - [$die xMin]}]]}
    right {return [list $y [expr {[$die xMax] - $x}]]}
  }
}

# Spare flops stay off the chains, since a metal-only change may take them.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [list $inst {*}[along_and_away {*}[centre $inst]]]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 20 "Only [llength $flops] scan flops found."
}

# ORDER

# Each chain takes a strip across the scan pins' edge with an equal share of
# the flops. It runs away from the edge in one half of its strip and comes
# back in the other, so that both of its ends lie beside the scan pins.
proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

# Boustrophedon through bands parallel to the edge. The band depth sqrt(3A/n)
# gives the shortest serpentine for n flops spread over an area A.
proc serpentine {points outward} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $points]))}]

  set banded {}
  foreach point $points {
    lappend banded [list {*}$point [expr {int(([lindex $point 2] - $y_min) / $band)}]]
  }
  set bands [lsort -integer -unique [lmap point $banded {lindex $point 3}]]
  if {!$outward} {
    set bands [lreverse $bands]
  }

  set ordered {}
  set forward 1
  foreach index $bands {
    set members [lsearch -all -inline -index 3 -integer $banded $index]
    set members [lsort -integer -index 1 $members]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set forward [expr {!$forward}]
  }
  return [lmap point $ordered {lrange $point 0 2}]
}

set chains {}
foreach strip [split_even [lsort -integer -index 1 $flops] $chain_count] {
  lassign [split_even $strip 2] outgoing returning
  lappend chains [concat [serpentine $outgoing 1] [serpentine $returning 0]]
}

# PORT BUFFERS

proc port_buffer {name port} {
  global block db buffer_cell
  set master [$db findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [pin_centre $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# STITCH

# SDFH has QN only, so every stage inverts the scan data. A chain of odd
# length gives its input back inverted at scan_out.
set lines {}
set wire_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lmap point [lindex $chains $chain] {lindex $point 0}]

  if {[samples_port [lindex $members end]]} {
    set index [expr {[llength $members] - 2}]
    while {$index >= 0 && [samples_port [lindex $members $index]]} {
      incr index -1
    }
    if {$index < 0} {
      utl::error FLW 21 "Chain $chain has only flops that sample ports."
    }
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $last
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [port_buffer scan_in_buffer_$chain $scan_in]
  [$input_buffer findITerm A] connect [net_of $scan_in "scan_in\[$chain\]"]
  set net [net_of [$input_buffer findITerm Y] scan_in_$chain]

  set previous [centre $input_buffer]
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] [$flop getName]_scan]
    set here [centre $flop]
    set wire_total [expr {$wire_total + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }

  # The RTL ties scan_out low. That tie goes, and a buffer drives the port.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set output_buffer [port_buffer scan_out_buffer_$chain $scan_out]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $out_net

  lappend lines [format "chain %d flops %d first %s last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
lappend lines [format "wire_estimate_um %.0f" [um $wire_total]]

set file [open $build_dir/5_1_scan.chains w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# LEGALIZE

global_connect
detailed_placement
check_placement -verbose
write_checkpoint 5_1_scan
