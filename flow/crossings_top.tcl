# CROSSINGS OF THE CURVE PARTITION
#
# Sourced by the top's clock tree and global route scripts.
#
# The curve partition spans the core's height between the west strip and the
# tile columns. The partitions take M1 to M6 over their whole area and M7 runs
# north to south only, so a net between the strip and the spine can only go up
# the channel beside the curve, west along the north channel and down the
# strip, some 300 um. The placer and the resizer measure such a net straight
# across the curve: in run 24 the resizer's buffers for 19 of them landed on
# either side of the curve, and detailed routing took the way round on M2 and
# M3 with up to 0.82 ns of slew (0.32 ns allowed) and a scan path 25.8 ps short.
#
# Each such net is cut here into straight pieces by three repeaters where rows
# are: at the top of the strip, in the north channel above the channel beside
# the curve, and at the spine's west end. The piece down the channel has no
# rows to take a buffer, so it and its two repeaters are kept from the
# resizer; it is 120 um long and driven by a BUFx6f. The other pieces run
# along the strip, the north channel or the spine, where repair measures them
# as they will be routed.

set crossing_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$::flop_vt]

proc crossing_geometry {} {
  global crossing
  set block [ord::get_db_block]
  set curve [[$block findInst u_curve] getBBox]
  set upper [[$block findInst u_tile0] getBBox]
  set lower [[$block findInst u_tile2] getBBox]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set crossing(curve_west) [$curve xMin]
  set crossing(curve_east) [$curve xMax]
  set crossing(north) [$upper yMax]
  set crossing(edge) $micron
  set north_y [expr {([$upper yMax] + [$core yMax]) / 2}]
  set spine_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
  set strip_x [expr {([$core xMin] + [$curve xMin]) / 2}]
  set crossing(strip_point) [list $strip_x $north_y]
  # East of the channel, so that the repeater counts as the north channel's.
  set crossing(north_point) [list [expr {[$upper xMin] + $micron}] $north_y]
  set crossing(spine_point) [list [expr {[$upper xMin] + 2 * $micron}] $spine_y]
}

# W: the strip, the west ports, the curve's west edge and the north channel
# above the curve. N: the north channel east of the curve and the result
# pins. E: the spine and the partition pins that face it.
proc crossing_side {x y} {
  global crossing
  if {$x <= $crossing(curve_west) + $crossing(edge)} {
    return W
  }
  if {$y >= $crossing(north) - $crossing(edge)} {
    return [expr {$x <= $crossing(curve_east) + $crossing(edge) ? "W" : "N"}]
  }
  if {$x >= $crossing(curve_east) - $crossing(edge)} {
    return E
  }
  if {$x - $crossing(curve_west) < $crossing(curve_east) - $x} {
    return W
  }
  return E
}

proc crossing_iterm_side {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [crossing_side $x $y]
}

proc crossing_bterm_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [crossing_side [$box xMin] [$box yMin]]
}

# Signal nets with pins in the strip and in the spine
proc crossing_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      lappend sides [crossing_iterm_side $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend sides [crossing_bterm_side $bterm]
    }
    if {"W" in $sides && "E" in $sides} {
      lappend nets $net
    }
  }
  return $nets
}

proc crossing_repeater {name xy input_net} {
  global crossing_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $crossing_master $name]
  lassign $xy x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return [list $buffer $output_net]
}

# Cuts every crossing net. The driver keeps the pins on its own side; the far
# side's pins move behind the repeaters. Pins in the north channel stay with a
# driver in the spine, which reaches them by the channels between the tiles,
# and go with the strip's pins otherwise. A driver in the north channel keeps
# the strip's pins too. Returns the cells and nets that the
# resizer must keep, and counts the cut nets in crossings_cut.
set crossings_cut 0
proc cut_crossings {prefix} {
  global crossing crossings_cut
  crossing_geometry
  set block [ord::get_db_block]
  set kept {}
  set index 0
  foreach net [crossing_nets] {
    set driver_side ""
    set pins [dict create W {} N {} E {}]
    foreach iterm [$net getITerms] {
      set side [crossing_iterm_side $iterm]
      if {[$iterm isOutputSignal]} {
        set driver_side $side
      } else {
        dict lappend pins $side $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side [crossing_bterm_side $bterm]
      } else {
        utl::error FLW 60 "[$net getName] crosses the curve partition to an output port."
      }
    }
    if {$driver_side eq ""} {
      utl::error FLW 61 "[$net getName] crosses the curve partition and has no driver."
    }
    # The test_mode tree is kept from the resizer, and the database refuses
    # to connect a pin to a kept net or to move a kept cell's pin. Its
    # crossing is cut all the same, and every new piece of it is kept too.
    set test_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    set held {}
    foreach iterms [dict values $pins] {
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend held $inst
        }
      }
    }
    set name ${prefix}_$index
    set strip ""
    if {$driver_side eq "E"} {
      lassign [crossing_repeater ${name}_spine $crossing(spine_point) $net] spine channel_net
      lassign [crossing_repeater ${name}_north $crossing(north_point) $channel_net] north north_net
      lassign [crossing_repeater ${name}_strip $crossing(strip_point) $north_net] strip strip_net
      set moves [list [dict get $pins W] $strip_net]
    } elseif {$driver_side eq "N"} {
      # A driver in the north channel reaches the strip along it, so only
      # the spine's pins go behind the channel.
      lassign [crossing_repeater ${name}_north $crossing(north_point) $net] north channel_net
      lassign [crossing_repeater ${name}_spine $crossing(spine_point) $channel_net] spine spine_net
      set moves [list [dict get $pins E] $spine_net]
    } else {
      lassign [crossing_repeater ${name}_strip $crossing(strip_point) $net] strip strip_net
      lassign [crossing_repeater ${name}_north $crossing(north_point) $strip_net] north channel_net
      lassign [crossing_repeater ${name}_spine $crossing(spine_point) $channel_net] spine spine_net
      set moves [list [dict get $pins N] $strip_net [dict get $pins E] $spine_net]
    }
    foreach {iterms target} $moves {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $target
      }
    }
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    if {$test_net} {
      $net setDoNotTouch 1
    }
    puts "Crossing: [$net getName] ($driver_side driver) cut by $name"
    lappend kept $north $spine $channel_net
    if {$test_net} {
      foreach repeater [list $strip $north $spine] {
        if {$repeater ne ""} {
          lappend kept $repeater [[$repeater findITerm Y] getNet]
        }
      }
    }
    incr index
    incr crossings_cut
  }
  return $kept
}

# Keeps the repeaters and the channel piece from the resizer. global_connect
# skips cells that are dont_touch, so this comes after it.
proc keep_crossings {kept} {
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# repair_design stops the session (RSZ-3006) when it must put a buffer in
# front of a kept repeater, which the release 1.1 run met at the tree stage
# on tile3_scan_out[2]. The kept repeaters are released while it runs and
# kept again after. repair_design removes no buffer, and the channel pieces
# stay kept, so every cut stands.
proc repair_design_crossings {args} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match crossing* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  repair_design {*}$args
  foreach inst $released {
    $inst setDoNotTouch 1
  }
}

# LEFTOVER SLEW ON CHANNEL ROUTES
#
# Between the spine and the north channel a wire can only go by one of the
# channels beside the tile columns or along the core's east edge, and between
# the strip and the north channel it goes up the strip first. The resizer
# draws such nets as either L and its buffers for them moved the miss rather
# than mend it: run 26 ended global routing with 9 pins over the slew limit on
# two of them after three rounds of repair. Each net still over the limit gets
# one buffer for its pins over the limit, half way along the route that the
# channels allow, and at the nearer end of a channel if that point falls in
# one.
proc channel_xs {} {
  set block [ord::get_db_block]
  set curve [[$block findInst u_curve] getBBox]
  set tile0 [[$block findInst u_tile0] getBBox]
  set tile1 [[$block findInst u_tile1] getBBox]
  return [list \
    [expr {[$tile0 xMin] + [$block getDbUnitsPerMicron]}] \
    [expr {([$tile0 xMax] + [$tile1 xMin]) / 2}] \
    [expr {[$tile1 xMax] - [$block getDbUnitsPerMicron]}]]
}

proc route_path {from to} {
  global crossing
  lassign $from x0 y0
  lassign $to x1 y1
  lassign $crossing(strip_point) strip_x north_y
  lassign $crossing(spine_point) spine_x spine_y
  set sides [lsort [list [crossing_side $x0 $y0] [crossing_side $x1 $y1]]]
  switch $sides {
    {N W} {
      set wx [expr {[crossing_side $x0 $y0] eq "W" ? $x0 : $x1}]
      return [list $from [list $wx [expr {[crossing_side $x0 $y0] eq "W" ? $north_y : $y0}]] \
        [list [expr {[crossing_side $x0 $y0] eq "W" ? $x1 : $wx}] $north_y] $to]
    }
    {E N} - {E W} {
      set best ""
      foreach x [channel_xs] {
        set cost [expr {abs($x0 - $x) + abs($x1 - $x)}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set channel $x
        }
      }
      if {$sides eq {E W}} {
        set channel [lindex [channel_xs] 0]
      }
      return [list $from [list $channel $y0] [list $channel $y1] $to]
    }
  }
  return [list $from [list $x1 $y0] $to]
}

proc half_way {path} {
  global crossing
  set total 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set left [expr {$total / 2.0}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length >= $left && $length > 0} {
      set x [expr {$x0 + ($x1 - $x0) * $left / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $left / $length}]
      # A point down a channel moves to the nearer end of it.
      if {$x0 == $x1 && $y0 != $y1} {
        lassign $crossing(strip_point) strip_x north_y
        lassign $crossing(spine_point) spine_x spine_y
        if {[crossing_side $x $y] eq "E" && $y > $spine_y + 5 * $crossing(edge)} {
          set y [expr {abs($y - $north_y) < abs($y - $spine_y) ? $north_y : $spine_y}]
        }
      }
      return [list $x $y]
    }
    set left [expr {$left - $length}]
  }
  return [lindex $path end]
}

set slew_splits 0
proc split_slew_nets {prefix report} {
  global slew_splits
  crossing_geometry
  set block [ord::get_db_block]
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set far [dict create]
  set sta_nets [dict create]
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$pin_object eq "" || [get_property $pin_object direction] ne "input"} {
      continue
    }
    set sta_net [get_nets -of_objects $pin_object]
    set net [sta::sta_to_db_net $sta_net]
    dict lappend far $net $pin_object
    dict set sta_nets $net $sta_net
  }
  dict for {net pins} $far {
    if {[$net isDoNotTouch]} {
      puts "Slew split: [$net getName] is kept from the resizer, left as it is"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set to [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lassign [half_way [route_path [list $x0 $y0] $to]] x y
    set name ${prefix}_$slew_splits
    set net_name [$net getName]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$::flop_vt -net [dict get $sta_nets $net] -load_pins $pins \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name $name -net_name ${name}_net
    puts "Slew split: $net_name, [llength $pins] pins behind $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    incr slew_splits
  }
}
