# the base's grid, with each strap layer's offset taken from the derivative's core so that its
# straps stand centred, half a pitch at most from either core edge; at the base's offsets the
# last M6 and M8 straps ended 9.4 um below the north edge, where the bank channels' tops and the
# clock root stand (design review of the compact derivative)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
set core_height [expr {double([$core dy]) / [$block getDbUnitsPerMicron]}]

# offset of a strap pair of WIDTH and SPACING at PITCH, centred over EXTENT
proc centred {extent width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {floor(($extent - $pair) / $pitch)}]
  format %.3f [expr {($extent - $count * $pitch - $pair) / 2}]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [centred $core_width 0.12 0.072 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [centred $core_height 0.288 0.096 10.8]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset [centred $core_width 0.544 0.544 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset [centred $core_height 1.6 1.6 16.0]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset [centred $core_width 1.6 1.6 16.0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {0.2 0.2 0.2 0.2} \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
