# Power grid: Metal1 rails, TopMetal1 straps as the block's pins, Metal5 straps over the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The rails and Metal5 both run east to west, so the rails are joined straight to TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2.0}]
add_pdn_connect -grid core_grid -layers [list Metal1 $top_strap_layer]

# SRAMs
# The grid's halo is narrower than the rows' halo, so the rails next to a macro keep their vias.
# Their supply pins run upright on Metal4. Metal5 straps close enough to cross both the
# periphery's VDD! and the array's VDDARRAY! stripes join them to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells [list $margin_macro $capture_macro $store_macro] \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $top_strap_layer]

pdngen
