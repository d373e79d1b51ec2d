# Power grid of the link-group partition

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal1 straps are the partition's supply pins, where the top's TopMetal2 grid lands. The Metal1 rails
# and the Metal5 straps both run west to east, so the rails take via stacks up to TopMetal1 where its
# straps cross them, and the Metal5 straps join TopMetal1 as a mesh.
# The via stacks are two cuts wide and the Metal5 straps 60.48 um apart. Full-width stacks closed about eight
# Metal2 tracks under every TopMetal1 strap, and the last overflowed gcell edges of global routing all stood
# there. The drop is a few hundredths of a percent either way.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 60.48 -offset 5.67
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
# VDD! pins reach only the lowest 47 um of the macro, so Metal5 straps at 20 um cross each of them at least
# twice, and TopMetal1 above takes the current in.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
