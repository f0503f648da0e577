add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's core grid in small: Metal1 rails, 8 um TopMetal1 straps at a 40 um pitch and stacked
# vias of two columns at each rail.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 40.0 -offset 6.0 -starts_with POWER -extend_to_core_ring
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {4.0 4.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
