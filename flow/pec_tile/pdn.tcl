# Tile power grid
# Metal1 rails run along the rows. Sparse vertical Metal4 straps join every rail, and horizontal Metal5
# straps cross them; the Metal5 straps reach the tile's edges and are its supply pins for the cluster.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

# Rails
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins

# Straps
add_pdn_stripe -grid tile -layer Metal4 -width 1.6 -pitch 60.48 -offset 20.0 -spacing 2.0
add_pdn_stripe -grid tile -layer Metal5 -width 2.4 -pitch 60.48 -offset 20.0 -spacing 2.0 -extend_to_boundary

add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
