# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the standard cells of the band and the spines
# through M5 and M6 straps. M7 straps run over everything and land on the
# tiles' M6 supply pins; the M8 and M9 mesh above them takes the bumps.
# Each SRAM draws some 8 mW from its 700 um2, five times the band's density:
# with the mesh at a 10.8 um pitch the drop under the SRAMs read 2.2%
# against the 2% limit. No signal runs above M7, so the mesh has twice that
# density, and each bump's pad meets twice the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 2.0

# Cuts above M6 stand wider apart than the grid builder's own arrays: V6
# at 78 nm for the deck's 45 nm spacing, V8 at 114 nm for the layout's wires.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The core grid's M7 straps cross each tile and meet its M6 supply pins. The
# spines' M5 and M6 straps stop at the row halo, which leaves a way in to the
# tile's M6 signal pins that lie in line with a strap.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $macro_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAM's supply pins are M4 bars across its width; the core grid's M5
# straps cross them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
