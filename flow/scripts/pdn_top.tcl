# supplies of cells, free-list SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails in the strips, and a TopMetal1 and TopMetal2 mesh whose TopMetal2 stripes are the die's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 37.8 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions bring their supplies up on TopMetal1 stripes, which the TopMetal2 stripes cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells icm_part -halo {0.0 0.0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# free-list SRAMs: Metal5 straps across their Metal4 supply columns, stacked up to TopMetal1
define_pdn_grid -name memories -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x16_c2_bm_bist -halo {1.0 1.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
