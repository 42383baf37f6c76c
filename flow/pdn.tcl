source $::env(FLOW_DIR)/setup.tcl

read_db $out/5_pins.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$::env(PDN_ARRANGEMENT) eq "partition"} {
  # rails, M5 and M6 straps; the supply pins are the M6 straps, at the density that holds the
  # lane under its 1% static drop with every window at 2.5 mW
  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # macro supply pins are M4 bars across the whole width: dense M5 straps reach them, and the
  # core M6 straps pick those up
  lassign $::env(MACRO_HALO) halo_x halo_y
  define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
} else {
  # top: rails in the strip and channels, an M8 and M9 mesh, partitions joined from M9 to their M6 pins
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # the deck wants wider cut spacing than pdngen's default arrays above M6, and M6 and M7
  # no wider than 640 nm across their direction: a full-width array under a 1.6 um strap
  # left M6 and M7 pads as wide as the strap, and V8 at 78 nm broke its 57 nm spacing
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.114} -max_rows 4
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partitions -macro -cells [list $::env(LANE_MASTER) $::env(FILTER_MASTER)] -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
}

pdngen

save_stage 6_pdn.odb
