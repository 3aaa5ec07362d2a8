# Synthesis of tae

set results $::env(RESULTS)
set reports $::env(REPORTS)

set_thread_count $::env(THREADS)
set_flatten_separator /

# Read the slow libraries of every Vt, macros last
read_liberty {*}$::env(SLOW_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)

# Bar the flip-flops that have no scan twin, beside the flow's own list
set_dont_use [concat $::env(DONT_USE_CELLS) {*DFFHQx4* *DFFLQx4* *DFFLQN* *SDF*}]

# Keep every register of the RTL under its own name and polarity. These come ahead of read_rtl,
# or the per-slice copies of the predictor's context compares are merged into one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with a parameter override only for a size trial
set rtl_options [list -top $::env(DESIGN_TOP)]
foreach folder $::env(RTL_INCLUDES) { lappend rtl_options -include $folder }
foreach define $::env(RTL_DEFINES) { lappend rtl_options -define $define }
if {[info exists ::env(RTL_PARAMETERS)]} {
  foreach parameter $::env(RTL_PARAMETERS) { lappend rtl_options -parameter $parameter }
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Infer clock gates on the SLVT integrated gate, outside the clock and reset controllers. The
# equivalence proof synthesizes once more without them, as its step between RTL and netlist.
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -except {u_occ_smp/* u_occ_dec/* u_reset/*}
}

# The grade's mode constraints source the shared files under constraints/
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir constraints $::env(SYNTH_SDC)

# Build the operators as an earlier run did, where one is named, so that the two netlists prove
# against each other register by register
set options [list -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages]
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} { lappend options -like $::env(SYNTH_LIKE) }
synthesize {*}$options
write_hints $results/1_synth_hints
report_choices > $results/1_synth_choices.txt

report_results
report_cell_usage > $reports/1_synth_cells.txt
report_estimate > $reports/1_synth_estimate.txt
write_netlist $results/1_synth.v
