# ------------------------------------------------------------------------------
# pdn.tcl : tile power grid with M5 and M6 straps
# ------------------------------------------------------------------------------

read_db $::env(TILE_DIR)/1_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Straps of both nets every 2.16 um (8 rows) on M5 and every 8.1 um on M6.
# The rails carry most of the drop, so M5 is the denser. On the placed tile at
# a default activity of 0.2 (24 mW at TT) the drop was 1.7 to 2.1 mV, at most
# 0.30% of 0.7 V against the tile's 0.4% share, worst among the port buffers
# along the south edge. It was 2.5 mV with M5 every 2.7 um and 4.5 mV every
# 5.4 um. Global routing still fills only 16% of M5 and M6, against 24% of M3
# and M4.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 8.1 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db  $::env(TILE_DIR)/2_pdn.odb
write_def $::env(TILE_DIR)/2_pdn.def
