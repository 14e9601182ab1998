# congestion map: the router draws no picture, so the open global router routes the same database
# with the same layers and adjustments, and the map is drawn from its result
foreach lef $::env(ICE_LEFS) { read_lef $lef }
read_def $::env(ICE_DEF)
source $::env(ICE_FLOW_DIR)/route_layers.tcl

# the heat map is filled only while the viewer runs
set save {
  global_route -allow_congestion -congestion_iterations 30 -verbose
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::fit
  save_image -resolution 2.0 $::env(ICE_IMAGE)
}
gui::show $save false
