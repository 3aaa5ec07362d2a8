# Fill and final views

source flow/common.tcl
open_stage 11_eco 0

# Fill the rows with fillers of every flavour, since a gap takes the implant of its neighbours,
# and join the new cells to the supplies
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Write the database and DEF before anything extracts, which would drop the router's patches
save_stage final
write_def $results/final.def

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $results/final.v

# Make a run-time technology file whose LEF paths count from the DEF's folder, where KLayout
# looks for them. Streamed from elsewhere the GDS would lose its vias with only a warning.
puts "Merging the cell layouts into final.gds"
set flow_util $::env(FLOW_HOME)/util
exec python3 $flow_util/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $results/klayout.lyt --reference-dir $results \
  --lef-files $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# Merge the kit's cell GDS into the routed DEF. The SRAM and regfile views have no layout, so
# their cells are allowed to stay empty.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {[catch {exec -ignorestderr klayout -zz -rd design_name=$::env(DESIGN_TOP) -rd in_def=$results/final.def \
      -rd in_files=$::env(SC_GDS) -rd seal_file= -rd out_file=$results/final.gds \
      -rd tech_file=$results/klayout.lyt -rd layer_map= -r $flow_util/def2stream.py \
      >$::env(LOGS)/12_merge_gds.log 2>@1} message]} {
  file delete $results/final.gds
  error "GDS merge failed, see $::env(LOGS)/12_merge_gds.log: $message"
}
puts "final.gds written, log in $::env(LOGS)/12_merge_gds.log"
