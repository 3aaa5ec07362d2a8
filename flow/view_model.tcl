# Timing model of one mode at one corner

source flow/common.tcl

# Read one corner's cell views, so that the model holds that corner's delays alone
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
set top $::env(DESIGN_TOP)
set views $results/views
read_spef $views/$top.spef

# Read the mode's hand-off constraints without the neighbours' drivers. write_timing_model counts
# the clock port's driver into every arc, and the chip's own drivers time the ports instead.
set mode $::env(VIEW_MODE)
set file [open $views/${top}_${mode}_$corner.sdc]
set lines [split [read $file] "\n"]
close $file
set undriven $reports/12_constraints_${mode}_${corner}_undriven.sdc
set file [open $undriven w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} { puts $file $line }
}
close $file
read_sdc $undriven

write_timing_model -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib
puts "Timing model of the $mode mode at the $corner corner written to $views/${top}_${mode}_$corner.lib"
