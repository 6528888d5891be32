source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/3_pdn.odb {slow}
set block [ord::get_db_block]
set failures {}

# CONSTRAINT CHECKS

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp -nocase {unconstrained|no clock|loop|multiple clock|generated clock} $setup_log]} {
  lappend failures "check_setup reports problems"
}

# NETLIST PREPARATION

set_dont_use $dont_use_cells
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# GLOBAL PLACEMENT

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# MACRO CHECKS

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [macro_insts]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY CHECKS

global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# RESULT

report_worst_slack -max
report_tns

# CHECKS=report lets a level go on past its failures, which are still
# printed. CI never sets it.
foreach failure $failures {
  puts "FAILED: $failure"
}
set strict [expr {![info exists ::env(CHECKS)] || $::env(CHECKS) ne "report"}]
if {[llength $failures] > 0 && $strict} {
  write_db $build_dir/4_global_place.failed.odb
  utl::error FLW 2 "[llength $failures] checks failed after global placement."
}
write_checkpoint 4_global_place
