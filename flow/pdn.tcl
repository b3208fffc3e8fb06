source flow/load.tcl
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps for the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "ume_top"} {
  # M7 straps over everything join the partitions' M6 pins
  # The drop check loads a partition at the midpoint of each of its M6 pin straps, since
  # its abstract has no current map, so one VSS and VDD pair is centred on the tiles'
  # middle line. A load 2.3 um from the nearest V6 on that 1.3 ohm/um strap dropped 20 mV.
  set m7_pitch 10.8
  set tile_box [[lindex [instances_of ume_tile] 0] getBBox]
  set tile_middle [microns [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]
  set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set m7_offset [expr {fmod($tile_middle - 0.32 - $core_left, $m7_pitch)}]
  # pdngen's default V6 arrays break the cut spacing, hence the cut pitch.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset \
    -starts_with GROUND
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ume_tile ume_sched} \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
} else {
  # the SRAMs' supply stripes are M4, reached by the M5 straps that cross them
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
