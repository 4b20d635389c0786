source flow/open.tcl
read_db $build/2_3_pins.odb
set row_height 3.78

# supplies of the cells and of the memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 straps, TopMetal1 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# the Metal5 straps lie midway between two rails and stay narrow, so the via stacks from the rails
# to TopMetal1 clear them; wider or on a rail, they leave rails unconnected
add_pdn_stripe -grid core -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch \
  -offset [expr {1.5 * $row_height - $strap_metal5_width / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name memory -macro -cells $sram_master -voltage_domains Core
add_pdn_stripe -grid memory -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_supplies

save_stage 2_4_grid
