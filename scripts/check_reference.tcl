source [file join [file dirname [info script]] .. flow common.tcl]

# CHOOSE picks the port-budget reference registers on DB, with the SPEF read
# before the SDC when one is given, and writes them to OUT. COMPARE loads the
# final database and wires as sign-off does and times every choice file
# against sign-off's own choice.
set task $::env(TASK)
set ::clock_tree_built 1

proc load_session {odb spef} {
  load_database $odb {slow fast}
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc chosen_pins {} {
  set pins {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    dict set pins $clock $pin
  }
  if {[dict size $pins] == 0} {
    utl::error FLW 60 "The SDC chose no reference register."
  }
  return $pins
}

# Latest arrival over the corners, in ps, of the pin's rising clock.
proc arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set found {}
  dict for {clock corners} $times {
    dict for {corner time} $corners {
      dict set found $clock $corner [expr {$time * 1e12}]
    }
  }
  return $found
}

if {$task eq "choose"} {
  load_session $::env(DB) $::env(SPEF)
  set file [open $::env(OUT) w]
  dict for {clock pin} [chosen_pins] {
    puts $file "$clock $pin"
  }
  close $file
  exit
}

if {$task ne "compare"} {
  utl::error FLW 61 "TASK is $task, expected choose or compare."
}

load_session $build_dir/6_final.odb $build_dir/6_final.spef
set signoff [chosen_pins]
set limit $::env(LIMIT_PS)
set failed 0
puts "level $level, limit $limit ps"
dict for {clock pin} $signoff {
  puts [format "%-10s %-8s %s" sign-off $clock $pin]
}
foreach {name path} $::env(CHOICES) {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $lines] != [dict size $signoff]} {
    puts "FAIL $name: [llength $lines] references in $path, sign-off has [dict size $signoff]"
    set failed 1
    continue
  }
  foreach line $lines {
    if {[llength $line] != 2 || ![dict exists $signoff [lindex $line 0]]} {
      puts "FAIL $name: unparsed line '$line' in $path"
      set failed 1
      continue
    }
    lassign $line clock pin
    set reference [dict get $signoff $clock]
    if {[sta::find_pin $pin] eq "NULL"} {
      puts "FAIL $name: $pin is not in the final netlist"
      set failed 1
      continue
    }
    set theirs [dict get [arrivals $pin] $clock]
    set ours [dict get [arrivals $reference] $clock]
    set worst 0.0
    set text {}
    dict for {corner time} $ours {
      set difference [expr {[dict get $theirs $corner] - $time}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      lappend text [format "%s %+.1f ps" $corner $difference]
    }
    set verdict [expr {abs($worst) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s %-10s %-8s %s, clock against sign-off's on the final wires: %s" \
      $verdict $name $clock $pin [join $text ", "]]
  }
}
puts [expr {$failed ? "REFERENCE FAIL $level" : "REFERENCE PASS $level"}]
exit $failed
