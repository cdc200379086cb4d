# Routing congestion map of a built design (make congestion-map)
#
# The layout tool draws no picture, so OpenROAD reads the clock-tree stage's DEF, routes it
# globally with the routing stage's layers and adjustments, and draws the congestion heat map.
# It is the global route of the same placement by OpenROAD's router, not the layout tool's own.
set results $::env(RESULTS_DIR)
source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/3_cts.def
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_thread_count 4
global_route -allow_congestion -verbose
gui::fit
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing [file normalize $results/reports/4_route_congestion.csv]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 2.0 -area [list 0 0 [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}] [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]] [file normalize $results/4_route_congestion.png]
