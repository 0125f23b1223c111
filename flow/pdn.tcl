# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 east-west, TopMetal1 north-south with the
# block's supply pins, TopMetal2 empty
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# the Metal5 pair sits in the gaps between rails (offset 1.89 is half a row).
# A strap over a rail takes the Metal5 landing of that rail's via stack, so
# the rail is left without a path to TopMetal1
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 1.89 \
  -spacing 1.58 -starts_with POWER

add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary

# edge straps: the row strips beside the banks at the west (VDD) and east
# (both nets) edges fall between TopMetal1 straps, and pdngen no longer
# repairs them once Metal5 is in the grid. The offsets follow the current
# core's east edge and the bank placement
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 5.72 -number_of_straps 1 \
  -nets VDD
set core_area [[ord::get_db_block] getCoreArea]
set east_offset [expr {([$core_area xMax] - [$core_area xMin]) / double([ord::microns_to_dbu 1]) - 11.44}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset $east_offset -spacing 2.36 \
  -number_of_straps 1 -starts_with GROUND

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# banks: their supply pins run north-south on Metal4, so Metal5 stripes cross
# them at a pitch that catches both the periphery (VDD!) and the array
# (VDDARRAY!) halves
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
