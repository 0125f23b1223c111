# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 north-south with the block's supply
# pins, TopMetal2 empty. Metal5 straps in the core left the rails near
# them without a via stack to TopMetal1 (PDN-0179), so Metal5 is used only
# over the banks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# banks: their supply pins run north-south on Metal4, so Metal5 stripes cross
# them at a pitch that catches both the periphery (VDD!) and the array
# (VDDARRAY!) halves
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
