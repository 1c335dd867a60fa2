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
# The top's TopMetal1 stripes line up with the partitions' own, so that in the channels they join the pins above and below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "icm_part" ? [list [[$inst getBBox] yMin] $inst] : [continue]} }]]
set lowest [[lindex $partitions 0 1] getBBox]
set next [[lindex $partitions 1 1] getBBox]
set partition_x [expr {double([$lowest xMin] - [$core xMin]) / $dbu}]
set stripe_offset [format %.2f [expr {fmod($partition_x + 13.6, 37.8)}]]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset $stripe_offset -extend_to_boundary

# The channels' rails reach no partition pin, so the TopMetal2 pitch divides the partition pitch by twelve and one VDD and VSS pair runs along every channel.
set channel_low [expr {double([$lowest yMax] - [$core yMin]) / $dbu}]
set channel [expr {double([$next yMin] - [$lowest yMax]) / $dbu}]
set pitch [format %.3f [expr {double([$next yMin] - [$lowest yMin]) / $dbu / 12}]]
set pair_offset [format %.3f [expr {fmod($channel_low + ($channel - 10.0) / 2, $pitch)}]]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 2.0 -pitch $pitch -offset $pair_offset -extend_to_boundary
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
