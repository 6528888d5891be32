# PLATFORM

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# RVT and LVT are mapped in synthesis. SLVT is only offered to the resizer,
# which swaps a cell to it where setup needs it.
set synth_vts {L R}
set place_vts {L R SL}
set flop_vt L

array set corner_tag {slow SS fast FF}

proc cell_lefs {vts} {
  global lef_dir
  set lefs {}
  foreach vt $vts {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {corner vts} {
  global lib_dir corner_tag
  set tag $corner_tag($corner)
  set libs {}
  foreach vt $vts {
    set vt_name ${vt}VT
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt_name}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt_name}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }
  return $libs
}

proc macro_lef {name} {
  return $::lef_dir/$name.lef
}

# The fakeram views have one typical corner, used for every corner.
proc macro_lib {name} {
  return $::lib_dir/$name.lib
}

set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram_256x128 fakeram7_128x64}
set partitions {bse_tile bse_curve}

# CELL CHOICE

# Platform list, scan flops and clock gates, and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_hi_cell TIEHIx1_ASAP7_75t_$flop_vt
set tie_lo_cell TIELOx1_ASAP7_75t_$flop_vt
set buffer_cell BUFx2_ASAP7_75t_$flop_vt
set tap_cell TAPCELL_ASAP7_75t_$flop_vt

# RUN SETTINGS

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# OPENROAD SESSION

proc read_physical {} {
  global tech_lef place_vts sram_masters partitions build_dir
  read_lef $tech_lef
  foreach lef [cell_lefs $place_vts] {
    read_lef $lef
  }
  foreach name $sram_masters {
    read_lef [macro_lef $name]
  }
  if {$::level eq "bse_top"} {
    foreach name $partitions {
      read_lef [file dirname $build_dir]/$name/views/$name.lef
    }
  }
}

proc read_timing_libs {corners} {
  global place_vts sram_masters partitions build_dir
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner $place_vts] {
      read_liberty -corner $corner $lib
    }
    foreach name $sram_masters {
      read_liberty -corner $corner [macro_lib $name]
    }
    if {$::level eq "bse_top"} {
      foreach name $partitions {
        read_liberty -corner $corner [file dirname $build_dir]/$name/views/${name}_$corner.lib
      }
    }
  }
}

# Read the SDC and fail on any object that it names but the design lacks.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-.*not found} $log]
  if {$misses > 0} {
    utl::error FLW 1 "$misses constraints in $sdc match nothing."
  }
}

# Layer RC from the platform, clock wires at M5 and resistance for M8 and M9,
# which the platform leaves at zero.
proc apply_layer_rc {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

proc apply_routing_layers {} {
  if {$::level eq "bse_top"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
  } else {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
  }
}

proc load_checkpoint {odb corners} {
  read_timing_libs $corners
  read_db $odb
  read_constraints $::env(SDC)
  apply_layer_rc
  apply_routing_layers
  set_thread_count $::threads
}

# The SDC picks the register that every port budget counts from when it is
# read (at_mean_arrival), from the clock arrivals that the session has then.
# A stage that repairs or reports against port budgets on routed wires loads
# the database with this, reads the wires, and reads the SDC after them, as
# the sign-off command does.
proc load_database {odb corners} {
  read_timing_libs $corners
  read_db $odb
  apply_layer_rc
  apply_routing_layers
  set_thread_count $::threads
}

# Global routing needs the clock nets marked, since the SDC that defines the
# clocks is read only after it.
proc require_clock_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 32 "No net of the database is marked as a clock net."
  }
  puts "Clock nets in the database: $count"
}

proc make_outline {die core} {
  initialize_floorplan -site $::site -die_area $die -core_area $core
  source $::platform_dir/openRoad/make_tracks.tcl
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# Places pins in a row along one die edge from start, step apart, cycling
# through the layers. Returns the position after the last pin.
proc place_pin_row {names edge start step layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      bottom {set location [list $position [um [$die yMin]]]}
      top {set location [list $position [um [$die yMax]]]}
      left {set location [list [um [$die xMin]] $position]}
      right {set location [list [um [$die xMax]] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

proc macro_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc insts_of_master {name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Snap up to a multiple of the row height, which is also five sites.
proc snap {microns} {
  set step 0.27
  return [format %.3f [expr {ceil($microns / $step - 1e-6) * $step}]]
}

proc write_checkpoint {name} {
  write_db $::build_dir/$name.odb
}
