source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Rails on M1 and M2, straps on M5 and M6 at 5.4 um. A partition ends on M6,
# where its supply pins are. The top adds M7 over the partitions and M8 and
# M9 for power only.
if {$level eq "bse_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the cut spacing rules between M6 and M7 and
# between M8 and M9, so those connections get an explicit cut pitch.
if {$level eq "bse_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAM GRID

# The SRAM supply pins are horizontal M4 bars. The core M5 straps cross them.
set srams {}
foreach name $sram_masters {
  if {[llength [insts_of_master $name]] > 0} {
    lappend srams $name
  }
}
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# PARTITION GRID

# A partition has its supply pins on M6. The top M7 straps drop onto them.
if {$level eq "bse_top"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# CHECKS

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_checkpoint 3_pdn
