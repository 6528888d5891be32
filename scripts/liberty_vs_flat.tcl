proc fail {message} {
  puts "LIBERTY VS FLAT FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Runs a command and returns what it printed.
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set log [sta::redirect_string_end]
  if {$status} {
    fail "$command: $result"
  }
  return $log
}

proc stage {name} {
  puts "[clock format [clock seconds] -format %T] $name"
  flush stdout
}

proc write_section {header text} {
  set file [open $::paths a]
  puts $file "=== $header"
  puts $file $text
  close $file
}

# SETTINGS

# VIEW flat times every partition from its netlist and SPEF. VIEW liberty
# times the top on the partitions' Liberty, as the top's sign-off does. The
# slow corner gives setup and clock-to-output, the fast corner hold.
foreach name {VIEW CORNER TOP_NETLIST TOP_SPEF PARTITION_PORTS TOP_PORTS COMPARE_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
set corner $::env(CORNER)
if {$view ni {flat liberty}} {
  fail "VIEW is $view, expected flat or liberty"
}
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, expected slow or fast"
}
set inputs {TOP_NETLIST TOP_SPEF}
if {$view eq "flat"} {
  lappend inputs TILE_NETLIST TILE_SPEF CURVE_NETLIST CURVE_SPEF
} else {
  lappend inputs TILE_LIBERTY CURVE_LIBERTY
}
foreach name $inputs {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  need_file $::env($name)
}
set ::env(SDC_MODE) func
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set partition_ports $::env(PARTITION_PORTS)
set top_ports [expr {$view eq "flat" ? $::env(TOP_PORTS) : {}}]

set script_dir [file dirname [file normalize [info script]]]
set sdc [need_file [file join $script_dir .. constraints bse_top.sdc]]
set out_dir $::env(COMPARE_OUT)
file mkdir $out_dir
set paths $out_dir/${view}_$corner.rpt
file delete -force $paths

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(LEVEL) bse_top
set ::env(BUILD_DIR) [file dirname $::env(TOP_NETLIST)]
source [file join $script_dir .. flow common.tcl]

set partition_master [dict create u_tile0 bse_tile u_tile1 bse_tile u_tile2 bse_tile u_tile3 bse_tile u_curve bse_curve]

# LIBRARIES

stage "libraries"
# Liberty warning 1212 is the kit's own, see the platform's liberty_suppressions.tcl.
suppress_msg 1212
foreach lib [cell_libs $corner $place_vts] {
  read_liberty [need_file $lib]
}
foreach name $sram_masters {
  read_liberty [need_file [macro_lib $name]]
}
if {$view eq "liberty"} {
  read_liberty $::env(TILE_LIBERTY)
  read_liberty $::env(CURVE_LIBERTY)
}

# NETLISTS

stage "netlists"
set netlists {TOP_NETLIST}
if {$view eq "flat"} {
  set netlists {TILE_NETLIST CURVE_NETLIST TOP_NETLIST}
}
foreach name $netlists {
  read_verilog $::env($name)
}
if {[catch {link_design -no_black_boxes bse_top} result]} {
  fail "link_design bse_top: $result"
}
dict for {inst master} $partition_master {
  set found [get_cells -quiet $inst]
  if {[llength $found] != 1 || [get_property $found ref_name] ne $master} {
    fail "the top has no $master instance $inst"
  }
}

# PARASITICS

# Every instance gets its SPEF in the flat view, since the broadcast nets load
# all four tiles.
stage "parasitics"
set spef_log [captured [list read_spef $::env(TOP_SPEF)]]
if {$view eq "flat"} {
  dict for {inst master} $partition_master {
    set spef [expr {$master eq "bse_tile" ? $::env(TILE_SPEF) : $::env(CURVE_SPEF)}]
    append spef_log [captured [list read_spef -path $inst $spef]]
  }
}
set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_log]
if {$spef_warnings > 0} {
  puts [join [lrange [split $spef_log "\n"] 0 19] "\n"]
  fail "$spef_warnings warnings while reading the SPEF files"
}

# CONSTRAINTS

stage "constraints"
set ::clock_tree_built 1
set sdc_log [captured [list read_sdc $sdc]]
set misses [regexp -all -line {^Warning.*not found} $sdc_log]
if {$misses > 0} {
  fail "$misses constraints in $sdc match nothing"
}
set_propagated_clock [all_clocks]

# ANNOTATION

stage "annotation"
# A driver with no load needs no parasitics (clkload cells, unused inputs).
set unannotated 0
set annotation [captured {report_parasitic_annotation -report_unannotated}]
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not in the netlist"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics"
}

# PARTITION PATHS

# The worst path through each compared pin, once for each transition at the
# pin. An output is reported once for each load on the top's net, so that
# both views are compared at the same top pin. Its path is taken through the
# leaf driver, because a flat path through a partition's pin and then a load
# of the same net is not found.
stage "partition paths"
set fields {-format full_clock_expanded -fields {input_pin cap slew} -digits 3}
foreach item $partition_ports {
  set pin [sta::find_pin $item]
  if {$pin eq "NULL"} {
    fail "no pin $item"
  }
  set inst [lindex [split $item /] 0]
  set direction [get_property $pin direction]
  set loads {}
  set through_pin $pin
  if {$direction eq "output"} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [sta::net_driver_pins [$pin net]]
    if {[llength $drivers] != 1} {
      fail "$item has [llength $drivers] drivers"
    }
    set through_pin [lindex $drivers 0]
    foreach load [get_pins -quiet -of_objects $net] {
      set name [get_full_name $load]
      if {$name ne $item && [get_property $load direction] eq "input"} {
        lappend loads $name
      }
    }
    if {$loads eq {}} {
      fail "$item has no load in the top"
    }
  } else {
    set loads -
  }
  foreach transition {rise fall} {
    foreach load $loads {
      set through [list -${transition}_through $through_pin]
      if {$load ne "-"} {
        lappend through -through [sta::find_pin $load]
      }
      set text [captured [list report_checks -path_delay $path_delay {*}$through {*}$fields]]
      if {[string match "*data arrival time*" $text]} {
        write_section "[dict get $partition_master $inst] $inst [lindex [split $item /] 1] $direction $transition $corner $load" $text
      } elseif {$load eq "-"} {
        fail "no timed path through $item at $transition"
      }
    }
  }
}

# TOP PATHS

# The top's own ports, from the input or to the output.
stage "top paths"
foreach port $top_ports {
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    fail "the top has no port $port"
  }
  set direction [get_property $object direction]
  foreach transition {rise fall} {
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set text [captured [list report_checks -path_delay $path_delay -${transition}_$side $object {*}$fields]]
    if {![string match "*data arrival time*" $text]} {
      fail "no timed path $side $port at $transition"
    }
    write_section "bse_top bse_top $port $direction $transition $corner -" $text
  }
}

puts "liberty vs flat: $view view, $corner corner, [llength $partition_ports] partition pins and [llength $top_ports] top ports in $paths"
