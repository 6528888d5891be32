yosys -import
source [file join [file dirname [info script]] common.tcl]

set netlist $build_dir/1_synth.v
set report $build_dir/1_synth.rpt

# LIBRARIES

set synth_libs [cell_libs slow $synth_vts]
foreach lib $synth_libs {
  read_liberty -lib -overwrite $lib
}
foreach name $sram_masters {
  read_liberty -lib -overwrite [macro_lib $name]
}

# ELABORATION

# Register arrays stay flops. Inferred memories mixed clock domains (one clock
# gate per accumulator slot) and memory_map left them unmapped.
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --no-implicit-memories -j $threads]
if {$level eq "bse_top"} {
  foreach name $partitions {
    lappend slang_args --blackboxed-module $name
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# The partitions are instantiated as plain cells: OpenROAD reads no parameters.
if {$level eq "bse_top"} {
  foreach name $partitions {
    set cells [tee -q -s result.string dump t:$name]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
      setparam -unset $parameter t:$name
    }
  }
}

# GENERIC SYNTHESIS

# Neither the generic abc pass nor the platform adder map (FAx1, HAxp5) is
# run, so the timed abc run below does all of the mapping.
synth -top $level -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name each flop after the register bit it holds, for equivalence.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS

# Only DFFHQN, because every flop is swapped to SDFH at placement.
set flop_lib [lindex [cell_libs slow $flop_vt] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# COMBINATIONAL MAPPING

setundef -zero

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D 889 -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y

check -assert -mapped

# NETLIST

write_verilog -noattr -noexpr -nohex -nodec $netlist

# REPORT

proc count_cells {args} {
  set text [tee -q -s result.string select -count {*}$args]
  regexp {(\d+)} $text count
  return $count
}

set all_cells [count_cells t:*]
set buffers_and_ties [count_cells t:BUFx*_ASAP7* t:TIEHI* t:TIELO* %u %u]
set flops [count_cells t:DFFHQN*]
set clock_gates [count_cells t:ICG*]
set srams 0
foreach name $sram_masters {
  incr srams [count_cells t:$name]
}
set vt_counts {}
foreach vt $synth_vts {
  lappend vt_counts $vt [count_cells t:*_ASAP7_75t_$vt]
}

tee -q -o $build_dir/1_synth.stat stat {*}$liberty_args -liberty [macro_lib fakeram_256x64]

set file [open $report w]
puts $file "level $level"
puts $file "cells $all_cells"
puts $file "cells_without_buffers_and_ties [expr {$all_cells - $buffers_and_ties}]"
puts $file "buffers_and_ties $buffers_and_ties"
puts $file "flops $flops"
puts $file "clock_gates $clock_gates"
puts $file "macros $srams"
foreach {vt count} $vt_counts {
  puts $file "vt_$vt $count"
}
close $file
