source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several corners loaded, every timing model got
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set corner_tag(typical) TT
if {![info exists corner_tag($corner)]} {
  utl::error FLW 50 "CORNER is $corner, expected slow, typical or fast."
}
set views_dir $build_dir/views
file mkdir $views_dir

read_timing_libs $corner
read_db $build_dir/6_final.odb

# CONSTRAINTS WITHOUT DRIVERS

# write_timing_model counts an input's driving cell into every arc (25 ps),
# so the models are written from a copy of the SDC without set_driving_cell.
set file [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set sdc $views_dir/${level}_views.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# CLOCK PIN SLEW

# Without a driver the clock pins had a sharp edge, and the first clock buffer
# is slower on the edge that the top gives: every clock-to-output of the 1.0
# models missed it (15 ps at the tiles). Each clock pin gets the least slew
# for the early clock and the most for the late one, as flat timing of
# release 1.1 measured them (run 39): 19 to 21 ps at SS and 13 to 14 ps at FF
# at the tiles' clock pins, 73 to 81 and 44 to 49 ps at the curve
# partition's, and 114 to 126 and 54 to 59 ps at the top's own core_clk pins
# behind the SDC's BUFx2. With 1.0's 60 to 75 ps at the tiles, their setup
# values came out about 8 ps too small. The typical corner takes the fast
# least and the slow most, since it was not measured.
set clock_slew [dict create \
  bse_tile {slow {15 25} fast {10 20}} \
  bse_curve {slow {60 85} fast {30 50}} \
  bse_top {slow {core_clk {110 130} fab_clk {40 50}} fast {core_clk {50 60} fab_clk {20 25}}}]
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  lappend clock_ports {*}$sources
  set figures [dict get $clock_slew $level]
  if {$level eq "bse_top"} {
    dict for {key value} $figures {
      dict set figures $key [dict get $value $name]
    }
  }
  if {$corner eq "typical"} {
    set least [lindex [dict get $figures fast] 0]
    set most [lindex [dict get $figures slow] 1]
  } else {
    lassign [dict get $figures $corner] least most
  }
  set_input_transition -min $least [get_ports $sources]
  set_input_transition -max $most [get_ports $sources]
}

# DATA PIN SLEW

# The setup and hold values are scalars, not indexed by the slew at the pin,
# so a sharp edge left out 0.2 to 0.3 ps of setup for every ps of slew from
# the top (45 to 51 ps at the tiles' core_rst_n and scan_in[0], run 31).
# Setup is written at the inputs' slew limit below, which the top's repair
# holds every partition pin to, so the model is exact at the limit and
# pessimistic under it. Hold is written at a sharp edge.
set data_slew 150
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_transition -max $data_slew $data_inputs
set_input_transition -min 0 $data_inputs

# PARASITICS

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${level}_$corner.spef

# The SPEF's date is replaced, so that a rebuild writes the same file.
set file [open $views_dir/${level}_$corner.spef]
set spef [read $file]
close $file
if {[regsub -line {^\*DATE .*$} $spef "*DATE \"$level $corner, flow/views.tcl\"" spef] != 1} {
  utl::error FLW 55 "The $corner SPEF has no *DATE line."
}
set file [open $views_dir/${level}_$corner.spef w]
puts -nonewline $file $spef
close $file
read_spef $views_dir/${level}_$corner.spef

# VIEWS

set liberty $views_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty
set file [open $liberty]
set text [read $file]
close $file
if {![regexp {\n\s*time_unit\s*:\s*"1ps";} $text]} {
  utl::error FLW 53 "$liberty is not in ps."
}

# CORNER REPORT

# Timed after the model is written. Timed before it, the session left the
# outputs' port load in every clock-to-output of the model (28 ps at the tiles).
set clock_pin_slew 0.0
set slowest_pin ""
foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_pin_slew} {
    set clock_pin_slew $slew
    set slowest_pin [get_full_name $pin]
  }
}

set file [open $views_dir/${level}_$corner.rpt w]
puts $file "level $level"
puts $file "corner $corner"
puts $file [format "worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $file [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $file [format "mean_latency_ps %.1f" [mean_clock_arrival core_clk]]
puts $file [format "clock_pin_slew_max_ps %.1f %s" $clock_pin_slew $slowest_pin]
close $file

# The timing groups of the model, each with its pin.
proc timing_groups {text} {
  set groups {}
  foreach range [regexp -all -inline -indices {\n      timing\(\) \{.*?\n      \}} $text] {
    lassign $range first last
    set start [string last "pin(\"" $text $first]
    regexp -start $start {pin\("([^"]+)"\)} $text -> pin
    set body [string range $text $first $last]
    if {![regexp {related_pin : "([^"]+)";} $body -> related]} {
      set related ""
    }
    regexp {timing_type : (\w+);} $body -> type
    lappend groups [list $first $last $pin $related $type]
  }
  return $groups
}

# Replaces the timing groups in place, from the last, so that the earlier
# positions hold.
proc replace_groups {text changes} {
  foreach change [lsort -integer -decreasing -index 0 $changes] {
    lassign $change first last body
    set text [string replace $text $first $last $body]
  }
  return $text
}

# CHECKS UNDER THE DERATES

# write_timing_model sets the SDC's derates aside, and the top derates no
# check arc, so every setup and hold value left out 5% of the data and clock
# paths inside (15 ps at the tiles' inputs). Each check is timed again with
# the derates, as the writer takes it (data from the pin, less the clock
# latency, plus the check), and its value is written over the model's. The
# data delay counts from the pin's own arrival, because the SDC's input
# delays cannot be removed (they have a reference pin). A check against
# another clock than the input delay's (scan_en of the top on fab_clk) is
# cut by the SDC's clock exceptions, so its value is kept as written.
set margins [dict create]
set launch_clocks [dict create]
set largest_change 0.0
foreach port $data_inputs {
  set pin [get_full_name $port]
  foreach path_delay {max min} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -path_delay $path_delay -${transition}_from $port \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set target [$end target_clk]
        if {$target eq "NULL"} {
          continue
        }
        set launch [get_property $end startpoint_clock]
        if {$launch ni {"" NULL}} {
          dict set launch_clocks $pin [get_name $launch] 1
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[$end data_arrival_time] * 1e12 - $start}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set check [expr {[$end margin] * 1e12}]
        if {$path_delay eq "max"} {
          set key [list $pin [get_name $target] setup_$edge $transition]
          set value [expr {$data - $latency + $check}]
        } else {
          set key [list $pin [get_name $target] hold_$edge $transition]
          set value [expr {$latency - $data + $check}]
        }
        if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
          dict set margins $key $value
        }
      }
    }
  }
}

set changes {}
set written 0
set kept 0
foreach group [timing_groups $text] {
  lassign $group first last pin related type
  if {![regexp {^(setup|hold)_} $type]} {
    continue
  }
  set body [string range $text $first $last]
  foreach transition {rise fall} {
    set key [list $pin $related $type $transition]
    set pattern "(${transition}_constraint\\(scalar\\) \\S\\s*values\\(\")(\[-0-9.\]+)(\"\\);)"
    if {![regexp $pattern $body]} {
      continue
    }
    if {![dict exists $margins $key]} {
      if {[dict exists $launch_clocks $pin $related]} {
        utl::error FLW 54 "The model has a $type $transition check of $pin on $related that was not timed again."
      }
      incr kept
      continue
    }
    regexp $pattern $body -> head old_value tail
    set value [dict get $margins $key]
    set largest_change [expr {max($largest_change, abs($value - $old_value))}]
    regsub $pattern $body "\\1[format %.5f $value]\\3" body
    dict unset margins $key
    incr written
  }
  lappend changes [list $first $last $body]
}
if {[dict size $margins] > 0} {
  utl::error FLW 55 "[dict size $margins] checks timed again are not in the model, for example [lindex [dict keys $margins] 0]."
}
set text [replace_groups $text $changes]
utl::info FLW 56 [format "%d setup and hold values written under the derates, the largest change %.1f ps." $written $largest_change]
utl::info FLW 59 "$kept values kept as written, checks against a clock other than the one the pin's input delay names."

# FAST CORNER OUTPUTS

# The writer takes every clock-to-output from the latest path. The fast model
# serves hold, where the earliest path counts, and the top's AHB read data
# then reached its pin 139 ps before the model said. Each table is moved by
# the earliest arrival less the latest, both without derates as the model is
# written, since the top derates these arcs itself.
if {$corner eq "fast"} {
  unset_timing_derate
  set shifts [dict create]
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      foreach transition {rise fall} {
        set arrivals {}
        foreach path_delay {max min} {
          set ends [find_timing_paths -from $clock -path_delay $path_delay -${transition}_to $port -group_path_count 1]
          foreach end $ends {
            lappend arrivals [expr {[$end data_arrival_time] * 1e12}]
          }
        }
        if {[llength $arrivals] == 2} {
          dict set shifts [list [get_full_name $port] [get_name $clock] $transition] \
            [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
        }
      }
    }
  }
  set changes {}
  set moved 0
  foreach group [timing_groups $text] {
    lassign $group first last pin related type
    if {$type ne "rising_edge" && $type ne "falling_edge"} {
      continue
    }
    set body [string range $text $first $last]
    foreach transition {rise fall} {
      set key [list $pin $related $transition]
      set pattern "(cell_${transition}\\(\\w+\\) \\S\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\")(\[^\"\]*)(\"\\);)"
      if {![regexp $pattern $body -> head values tail]} {
        continue
      }
      if {![dict exists $shifts $key]} {
        utl::error FLW 57 "No earliest and latest path to $pin at $transition from $related."
      }
      set shift [dict get $shifts $key]
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
      regsub $pattern $body "\\1$values\\3" body
      incr moved
    }
    lappend changes [list $first $last $body]
  }
  set text [replace_groups $text $changes]
  utl::info FLW 58 "$moved clock-to-output tables moved to the earliest path."
}

# The header names the database by the hash of its stage stamp, which holds
# the hashes of the inputs that built it, so a rebuild from the same inputs
# writes the same Liberty.
set database_stamp [lindex [exec sha256sum $build_dir/6_final.stamp] 0]
set origin "Written by flow/views.tcl from $level 6_final.odb (stage stamp sha256 $database_stamp) at the $corner corner"
if {[regsub {(\n\s*comment\s*:\s*)"";} $text "\\1\"$origin\";" text] != 1} {
  utl::error FLW 52 "$liberty has no empty comment in its header."
}

# The writer gives the inputs no slew limit. Each data input gets the slew at
# which its setup was written, and each clock input the kit's 320 ps.
if {[regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $data_slew;" text] == 0} {
  utl::error FLW 51 "No input pin in the $corner model."
}
foreach port $clock_ports {
  set name [string map {[ \\[ ] \\]} $port]
  set pattern "(\\n\\s*pin\\s*\\(\"?$name\"?\\)\\s*.\\s*direction : input;\\s*max_transition : )$data_slew;"
  if {[regsub $pattern $text "\\1320;" text] != 1} {
    utl::error FLW 54 "No clock pin $port in the $corner model."
  }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
