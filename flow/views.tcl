# Hand-off views

source flow/common.tcl

# Read one corner's cell views, so that the timing model holds that corner's delays alone
set corner $::env(VIEW_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIBS) }
  fast { set libraries $::env(FAST_LIBS) }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $results/final.odb
set views $results/views
file mkdir $views

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(DESIGN_TOP).spef
read_spef $views/$::env(DESIGN_TOP).spef

# Time the block behind its built trees
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $views/$::env(DESIGN_TOP)_$corner.lib

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
  write_sdc $views/$::env(DESIGN_TOP).sdc
  file copy -force $results/final.v $views/$::env(DESIGN_TOP).v
  file copy -force $results/final.gds $views/$::env(DESIGN_TOP).gds
}
puts "Views of the $corner corner written to $views"
