# Hand-off views

source flow/common.tcl

read_libraries
read_db $results/final.odb
set block [ord::get_db_block]
set top $::env(DESIGN_TOP)
set views $results/views
file delete -force $views
file mkdir $views

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$top.spef

# Write the abstract
set raw_lef $reports/12_abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set file [open $raw_lef]
set raw [read $file]
close $file

# Keep the header and pins, and drop the command's obstructions. It blocks every layer it finds,
# the implants and the M8 and M9 mesh too, so that the supply pins lie under an obstruction.
set obstruction_start [string first "\n  OBS\n" $raw]
if {$obstruction_start < 0 || ![string match "*\nEND $top\n*" $raw]} {
  error "$raw_lef has no obstruction section or no end of $top"
}
set lef [string range $raw 0 $obstruction_start]

# Collect the straps of each supply net by layer
proc strap_rects {net layer} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend rects [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  lsort -real -index 1 [lsort -unique $rects]
}

# Add the M8 straps to the supply pins, beside the M9 straps that the command wrote. Both carry
# nothing but the mesh.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m9 [strap_rects $net M9]
  set m8 [strap_rects $net M8]
  set pin_start [string first "\n  PIN $name\n" $lef]
  set pin_end [string first "\n  END $name\n" $lef]
  if {$pin_start < 0 || $pin_end < 0} { error "$raw_lef has no pin $name" }
  set pin [string range $lef $pin_start $pin_end]
  set written [regexp -all {RECT } $pin]
  if {$written != [llength $m9] || [llength $m8] == 0} {
    error "$name: the abstract has $written M9 shapes, the layout [llength $m9] M9 and [llength $m8] M8 straps"
  }
  set port_end [string last "\n    END\n" $pin]
  set shapes "\n      LAYER M8 ;"
  foreach rect $m8 {
    append shapes "\n        RECT  $rect ;"
  }
  set pin [string replace $pin $port_end $port_end "$shapes\n"]
  set lef [string replace $lef $pin_start $pin_end $pin]
  puts "$name: [llength $m9] M9 and [llength $m8] M8 straps as pin shapes"
}

# Block M1 to M7 over the whole die, but for a notch at each pin on its own layer and the layers
# above and below it. The router finds no access point on a pin under an obstruction (DRT-0073 on
# every pin in a wrapper), nor without room for a via. Each notch reaches two of the pin layer's
# tracks beyond the pin, along the edge and inwards.
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set tech [[ord::get_db] getTech]
set notches {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set grow [expr {2 * [$layer getPitch]}]
      set x0 [expr {max(0, [$box xMin] - $grow)}]
      set y0 [expr {max(0, [$box yMin] - $grow)}]
      set x1 [expr {min($die_x1, [$box xMax] + $grow)}]
      set y1 [expr {min($die_y1, [$box yMax] + $grow)}]
      set level [$layer getRoutingLevel]
      foreach neighbour [list [expr {$level - 1}] $level [expr {$level + 1}]] {
        dict lappend notches [[$tech findRoutingLayer $neighbour] getName] [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

# Keep the block's own metal in the notches, from an abstract that follows its shapes
set detail_lef $reports/12_abstract_shapes.lef
write_abstract_lef -bloat_factor 1 $detail_lef
set file [open $detail_lef]
set in_obstructions 0
set kept {}
set reach 0
dict for {layer boxes} $notches {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set reach [expr {max($reach, min($x1, $die_x1 - $x0, $y1))}]
  }
}
while {[gets $file line] >= 0} {
  if {$line eq "  OBS"} { set in_obstructions 1; continue }
  if {!$in_obstructions} continue
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
  if {[regexp {^\s+END} $line]} break
  if {![dict exists $notches $layer]} continue
  if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} { error "$detail_lef: unparsed shape '$line'" }
  lassign [lmap value [list $x0 $y0 $x1 $y1] { dbu $value }] x0 y0 x1 y1
  if {$x0 > $reach && $x1 < $die_x1 - $reach && $y0 > $reach} continue
  foreach notch [dict get $notches $layer] {
    lassign $notch nx0 ny0 nx1 ny1
    set cx0 [expr {max($x0, $nx0)}]
    set cy0 [expr {max($y0, $ny0)}]
    set cx1 [expr {min($x1, $nx1)}]
    set cy1 [expr {min($y1, $ny1)}]
    if {$cx0 < $cx1 && $cy0 < $cy1} { dict lappend kept $layer [list $cx0 $cy0 $cx1 $cy1] }
  }
}
close $file

# Cut the pins out of the kept metal, where the block's wires leave them
proc outside_of {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} {
      lappend pieces $rect
      continue
    }
    if {$x0 < $hx0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$x1 > $hx1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    if {$y0 < $hy0} { lappend pieces [list $mx0 $y0 $mx1 $hy0] }
    if {$y1 > $hy1} { lappend pieces [list $mx0 $hy1 $mx1 $y1] }
  }
  return $pieces
}
dict for {layer boxes} $pin_boxes {
  if {![dict exists $kept $layer]} continue
  set shapes [lsort -unique [dict get $kept $layer]]
  foreach box $boxes {
    set shapes [outside_of $shapes $box]
  }
  dict set kept $layer $shapes
}

# Cover the die less the notches, band by band
proc free_area {width height holes} {
  set edges [list 0 $height]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set rects {}
  set edges [lsort -integer -unique $edges]
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans [lmap hole $holes {
      if {[lindex $hole 1] >= $y1 || [lindex $hole 3] <= $y0} continue
      list [lindex $hole 0] [lindex $hole 2]
    }]
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} { lappend rects [list $x $y0 [lindex $span 0] $y1] }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $width} { lappend rects [list $x $y0 $width $y1] }
  }
  return $rects
}

append lef "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append lef "    LAYER $layer ;\n"
  set holes [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]
  set shapes [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : {}}]
  foreach rect [concat [free_area $die_x1 $die_y1 $holes] [lsort -unique $shapes]] {
    append lef [format "      RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect { microns $value }]]
  }
  puts "$layer: [llength $holes] notches, [llength [lsort -unique $shapes]] shapes of the block kept in them"
}
append lef "  END\nEND $top\nEND LIBRARY\n"

set file [open $views/$top.lef w]
puts -nonewline $file $lef
close $file

# Copy the final netlist and layout
file copy -force $results/final.v $views/$top.v
file copy -force $results/final.gds $views/$top.gds
puts "Abstract, SPEF, netlist and GDS written to $views"
