# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE RAILS AND MESH
# The M7 straps run over every partition and through the spine. pins.tcl puts the bus pins between them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_STRAP_WIDTH) \
  -spacing $::env(TOP_M7_STRAP_SPACING) -pitch $::env(TOP_M7_STRAP_PITCH) \
  -offset $::env(TOP_M7_STRAP_OFFSET)
# M8 carries each partition's current across from the bump columns, so its pairs repeat every 5.4 um.
# The rules allow M8 and M9 no wider than 2.0 um and want 1.0 um between wide straps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 10.8
add_pdn_connect -grid top -layers {M1 M2}
# The default V6 cuts under the M7 straps stand 34 nm apart, where the rules ask for 45 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# The default V8 array breaks the layout's wire rules, so the cuts get their own pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps. The default V6 array is 34 nm apart where the rules ask for 45 nm.
# The rows begin exactly one row halo from the partitions. A grid halo as deep would strip the M2 to M7 vias
# off the spine's first and last rails and leave each fed at a single point, so it is half as deep.
set grid_halo_y [expr { $::env(MACRO_ROWS_HALO_Y) / 2 }]
define_pdn_grid -name bank -macro -cells ris_bank -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $grid_halo_y $::env(MACRO_ROWS_HALO_X) $grid_halo_y]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
