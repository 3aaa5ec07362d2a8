# Congestion map of a placed design

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

# Route globally on the flow's layers and adjustment, keeping any overflow to show it
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

# Write the routing map's usage of each gcell
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
