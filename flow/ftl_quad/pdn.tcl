# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition halos off
# The halos only cut the rows around the partitions, which is done by now.
# Left in place, they also keep the straps 2 um away, and the rows along the
# partitions' north edge reached M6 and M7 only 4 to 6 um further north, where
# the top's VSS drop peaked (14.2 mV, 2.03%).
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ftl_channel" && [$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
  }
}

# Standard cells: rails, local straps on M5 to M7, and the die-wide M8 and M9
# mesh. Each rail of the mesh comes every 40 um, on the bump pitch. Offsets
# count from the core's corner, and the core's south edge lies 2.16 um lower
# than the partitions' (the band of flash port buffers), so the M6 and M8
# offsets carry those 2.16 um and the straps keep their place on the die.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 comes every 2.16 um, as in the partitions. The rows reach it through one
# stack of single vias at each crossing, and twice the crossings took the VSS
# drop from 1.84% to 1.61% (halos already off).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.24
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 7.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so their cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M6 and M7 over each block, down to its M5 supply straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ftl_channel -grid_over_boundary
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

# SRAMs: M5 straps across their M4 supply bars, joined to the core's M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
