# Read-back: the block's own figures

source flow/common.tcl
source tests/readback_common.tcl

# Read the corner's cell views and the routed block with its extracted wires
switch $corner {
  slow { set libraries $::env(SLOW_LIBS) }
  fast { set libraries $::env(FAST_LIBS) }
  default { error "unknown corner $corner" }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $views/$top.spef
set block [ord::get_db_block]

# Time the ports from the clocks' edges at their pins
port_constraints $views/${top}_${mode}_$corner.sdc 1 $out/block.sdc
set figures [port_figures]

# Add the exceptions from ports back, for the block's own figure under them
set file [open $out/block_exceptions.sdc w]
puts $file [join $port_exceptions "\n"]
close $file
read_sdc $out/block_exceptions.sdc
set bounded {}
dict for {group checks} [port_figures] {
  set figure [dict get $checks [expr {[dict exists $checks setup] ? "setup" : "late"}]]
  if {[llength $figure] && [regexp "\\{${group}(\\\[\\d+\\\])?\\}" [join $port_exceptions]]} { dict set bounded $group $figure }
}

# Measure the trees at nominal delays, as the model gives them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set insertion [clock_insertion]

# List the placed pins with their layer, shape and edge
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# List the supply straps that may serve as pins
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set file [open $out/block.dict w]
puts $file [list figures $figures insertion $insertion pins $pins straps $straps \
  die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  dbu [$block getDbUnitsPerMicron] periods $clock_period uncertainty $clock_uncertainty \
  delays $port_delay exceptions $port_exceptions bounded $bounded]
close $file
puts "Figures of the block in the $mode mode at the $corner corner written to $out/block.dict"
