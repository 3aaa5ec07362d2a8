# Hand-off constraints of one mode at one corner

source flow/common.tcl

# Read one corner's cell views. Each port budget counts from the register nearest the mean clock
# arrival, and that register differs between the corners, so each corner has a file of its own.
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

# Read the mode's constraints behind the built tree
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# Write them as plain commands
set written $reports/12_constraints_${mode}_$corner.sdc
write_sdc $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file

# Drop the stamp and the list of libraries that were read, which name the tool and the files
set kept [list "# Rancocas-TAE constraints, $mode mode, $corner corner"]
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  lappend kept $line
}
set text [join $kept "\n"]
if {[regexp {(^|[\s\{\"])/(opt|usr|var|work|root|home|tmp)/} $text path]} {
  error "the $mode constraints name a path of this machine: $path"
}
set file [open $views/${top}_${mode}_$corner.sdc w]
puts -nonewline $file $text
close $file
puts "Constraints of the $mode mode at the $corner corner written to $views/${top}_${mode}_$corner.sdc"
