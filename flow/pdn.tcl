# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitch
# At an estimated 60 mW from 1.2 V (50 mA over 2.35 mm2, 2.1e-8 A/um2) and four times that density
# in hot spots, a Metal1 rail (0.44 um, 0.31 ohm/um) serving a 7.56 um strip and fed from both
# sides drops 8.4e-8 A/um x 0.31 ohm/um x P^2 / 8, which reaches a third of the 36 mV budget at a
# TopMetal1 pitch of 610 um. A 4 um TopMetal1 strap (5.3e-3 ohm/um) carrying a 100 um column
# reaches the next third at a TopMetal2 pitch of 1,300 um. Both pitches are set to 100 um to hold
# the drop near 1 mV on the rails and to feed the SRAM straps at every crossing.

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -offset 50.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 100.0 -offset 50.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# horizontal Metal5 straps cross the SRAMs' upright Metal4 VDD!, VDDARRAY! and VSS! pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
