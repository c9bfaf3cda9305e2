# power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps of the processor stand on a 25 um grid from (14, 16) of the die,
# VDD and VSS alternating. Each M8 and M9 pair is centred on a bump row or
# column, so every 16 um pad covers its own strap and an M8 crossing. M9 is
# thin, and a pad away from a crossing fed its rail 4 mV worse.
set bump_pitch 25.0
set bump_x 14.0
set bump_y 16.0
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set m8_offset [expr {$bump_y - 1.6 - $core_y}]
set m9_offset [expr {$bump_x - 1.6 - $core_x}]
puts "pdn: M8 pairs from y [expr {$bump_y - 1.6}] um, M9 pairs from x [expr {$bump_x - 1.6}] um"

# standard cell rails, straps and the upper mesh, with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$bump_pitch / 2}] \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $bump_pitch \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

# Vias above M6 get an explicit cut pitch, because the default arrays break V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid: M5 straps tie each SRAM's M4 rails into the mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
