# Read-back of the hand-off views

source flow/common.tcl
source tests/readback_common.tcl

set model [expr {[info exists ::env(READBACK_LIB)] && $::env(READBACK_LIB) ne "" ? $::env(READBACK_LIB) : "$views/${top}_${mode}_$corner.lib"}]
puts "Reading back $views with $model in the $mode mode at the $corner corner"
set file [open $out/block.dict]
set block_figures [read $file]
close $file
set passed 0
set failed 0
set rows {}

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Read the ports from the netlist's header, which ends at its first wire
set ports {}
set file [open $views/$top.v]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^(wire|[A-Za-z0-9_]+_ASAP7|\\)} $line]} break
  if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction - msb lsb name]} {
    dict set ports $name [list $direction [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}] $msb $lsb]
  } elseif {[regexp {^(input|output|inout)\M} $line]} {
    error "$views/$top.v: unparsed port declaration '$line'"
  }
}
close $file
if {![dict size $ports]} { error "$views/$top.v: no ports in the header" }
puts "[dict size $ports] ports in $views/$top.v"

# Write a wrapper that holds the block and passes every port through
set wrapper $out/wrapper.v
set file [open $wrapper w]
puts $file "module ${top}_wrapper ([join [dict keys $ports] ", "]);"
dict for {name port} $ports {
  lassign $port direction width msb lsb
  puts $file "  $direction [expr {$width ? "\[$msb:$lsb\] " : ""}]$name;"
}
set connections [lmap name [dict keys $ports] { string cat ".$name" "($name)" }]
puts $file "  $top u_block ([join $connections ", "]);"
puts $file "endmodule"
close $file

# Read the kit, the block's abstract and its model
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $views/$top.lef
read_liberty $model
read_verilog $wrapper
link_design ${top}_wrapper
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != [dict get $block_figures dbu]} { error "the wrapper has $dbu units per micron, the block [dict get $block_figures dbu]" }

# Place the block in a die 20 um larger on every side
set master [$db findMaster $top]
set margin 20.0
set width [expr {[microns [$master getWidth]] + 2 * $margin}]
set height [expr {[microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set instance [$block findInst u_block]
puts [format "Placed u_block at %.3f %.3f in a die of %.3f x %.3f um" \
  [microns [lindex [$instance getLocation] 0]] [microns [lindex [$instance getLocation] 1]] $width $height]

# Hold the abstract's pins to the netlist's ports
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set lib_pins {}
foreach pin [get_lib_pins */$top/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set bits 0
set missing {}
foreach {name port} $ports {
  lassign $port direction width msb lsb
  if {$width} {
    set names {}
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} { lappend names "$name\[$index\]" }
  } else {
    set names [list $name]
  }
  foreach bit $names {
    incr bits
    set lef_direction [expr {[dict exists $lef_pins $bit] ? [string tolower [lindex [dict get $lef_pins $bit] 0]] : "none"}]
    set lib_direction [expr {[dict exists $lib_pins $bit] ? [dict get $lib_pins $bit] : "none"}]
    if {$lef_direction ne $direction || $lib_direction ne $direction} {
      lappend missing "$bit: netlist $direction, LEF $lef_direction, Liberty $lib_direction"
    }
  }
}
set lef_signals [llength [lmap {name pin} $lef_pins { if {[lindex $pin 1] in {POWER GROUND}} continue; set name }]]
check "ports in the LEF and Liberty" [expr {![llength $missing] && $lef_signals == $bits && [dict size $lib_pins] == $bits}] \
  "$bits netlist bits in [dict size $ports] ports, $lef_signals LEF signal pins, [dict size $lib_pins] Liberty pins[expr {[llength $missing] ? ", differing: [join [lrange $missing 0 4] {; }]" : ""}]"

# Hold each signal pin of the abstract to the placed pin: same layer, shape and edge
proc edge_of {shape die} {
  lassign $shape layer x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges {}
  if {$x0 == $die_x0} { lappend edges west }
  if {$x1 == $die_x1} { lappend edges east }
  if {$y0 == $die_y0} { lappend edges south }
  if {$y1 == $die_y1} { lappend edges north }
  join $edges +
}
set die [dict get $block_figures die]
set moved {}
set edges {}
dict for {name pin} [dict get $block_figures pins] {
  lassign $pin io_type sig_type shapes
  if {$sig_type ne "SIGNAL"} continue
  set placed [lindex $shapes 0]
  set edge [edge_of $placed $die]
  dict lappend edges "$edge [lindex $placed 0]" $name
  set lef_shapes [expr {[dict exists $lef_pins $name] ? [lindex [dict get $lef_pins $name] 2] : {}}]
  if {[llength $shapes] != 1 || $lef_shapes ne $shapes || $edge eq ""} {
    lappend moved "$name: placed [join $shapes ,] on '$edge', LEF [join $lef_shapes ,]"
  }
}
check "pins on their placed edge and layer" [expr {![llength $moved]}] \
  "[join [lmap {key names} $edges { string cat "[llength $names] $key" }] ", "][expr {[llength $moved] ? ", differing: [join [lrange $moved 0 4] {; }]" : ""}]"

# Hold the supply pins to the block's M8 and M9 straps
foreach name {VDD VSS} {
  set straps [lsort [dict get [dict get $block_figures straps] $name]]
  set lef_shapes [expr {[dict exists $lef_pins $name] ? [lindex [dict get $lef_pins $name] 2] : {}}]
  set layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
  check "supply pin $name" [expr {$lef_shapes eq $straps}] \
    "[llength $lef_shapes] LEF shapes on [join $layers {, }], [llength $straps] straps on M8 and M9 in the layout"
}

# Hold the obstructions to M1 to M7, whole on M1 to M3 and clear of every signal pin
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set whole [expr {[dict exists $obstructions M1] && [dict get $obstructions M1] eq [list $die] &&
  [dict exists $obstructions M2] && [dict get $obstructions M2] eq [list $die] &&
  [dict exists $obstructions M3] && [dict get $obstructions M3] eq [list $die]}]
set covered {}
dict for {name pin} $lef_pins {
  if {[lindex $pin 1] in {POWER GROUND}} continue
  foreach shape [lindex $pin 2] {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} continue
    foreach box [dict get $obstructions $layer] {
      lassign $box ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} { lappend covered $name }
    }
  }
}
set layers [lsort -dictionary [dict keys $obstructions]]
check obstructions [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7} && $whole && ![llength $covered]}] \
  "[join [lmap layer $layers { string cat "$layer [llength [dict get $obstructions $layer]]" }] {, }] rectangles[expr {$whole ? "" : ", M1 to M3 not whole"}][expr {[llength $covered] ? ", over the pins [join [lsort -unique $covered] {, }]" : ""}]"

# Find the router's access points on the block's pins, as the chip's routing will
if {[catch {with_output_to_variable access {pin_access}} message]} {
  check "pin access" 0 $message
} else {
  set points [expr {[regexp {#access points\s+=\s+(\d+)} $access -> points] ? $points : 0}]
  check "pin access" [expr {$points > 0}] "$points access points, none missing"
}

# Time the ports of the wrapper with the mode's constraints, less what names the block's inside
port_constraints $views/${top}_${mode}_$corner.sdc 0 $out/wrapper.sdc
set_propagated_clock [all_clocks]
set figures [port_figures]

# Read the model's clock tree paths at a sharp edge, the first entry of each table, which is what
# the wrapper's ideal clocks give. The timer reports them only at a clock pin that times a port,
# which the fast clocks do not in shift mode.
set file [open $model]
set text [read $file]
close $file
set insertion {}
foreach clock [dict keys [dict get $block_figures insertion]] {
  if {![regexp [format {\n    pin\("%s"\) \x7b(.*?)\n    \x7d} $clock] $text -> body]} continue
  foreach type {min max} {
    if {[regexp [format {timing_type : %s_clock_tree_path;\s+cell_rise\(\w+\) \x7b\s+values\("([-0-9.]+)} $type] $body -> value]} {
      dict lappend insertion $clock $value
    }
  }
}

# Turn a slack into the port's own figure, where plain port delays bound the path
proc arc_value {check group figure} {
  lassign $figure slack port clock
  if {![dict exists $::block_periods $clock]} { return "" }
  set period [dict get $::block_periods $clock]
  set setup [dict get $::block_uncertainty $clock setup]
  set hold [dict get $::block_uncertainty $clock hold]
  set side [expr {$check in {setup late} ? "max" : "min"}]
  lassign [dict get $::block_delays $port $side] delay_clock delay
  if {$delay_clock ne $clock} { return "" }
  switch $check {
    setup { expr {$period - $setup - $delay - $slack} }
    hold { expr {$delay - $hold - $slack} }
    late { expr {$period - $setup - $delay - $slack} }
    early { expr {$slack - $delay + $hold} }
  }
}
set block_periods [dict get $block_figures periods]
set block_uncertainty [dict get $block_figures uncertainty]
set block_delays [dict get $block_figures delays]
set fastest [tcl::mathfunc::min {*}[dict values $block_periods]]

# Compare each group's worst path with the block's own
set names {setup "setup" hold "hold" late "clock-to-out late" early "clock-to-out early"}
dict for {group checks} [dict get $block_figures figures] {
  dict for {check block_figure} $checks {
    set model_figure [expr {[dict exists $figures $group $check] ? [dict get $figures $group $check] : {}}]
    if {![llength $block_figure] && ![llength $model_figure]} {
      lappend rows [list $group [dict get $names $check] - untimed untimed - - pass]
      continue
    }
    if {![llength $block_figure] || ![llength $model_figure]} {
      lappend rows [list $group [dict get $names $check] - \
        [expr {[llength $block_figure] ? "timed" : "untimed"}] [expr {[llength $model_figure] ? "timed" : "untimed"}] - - FAIL]
      continue
    }
    set clock [lindex $block_figure 2]
    set period [expr {[dict exists $block_periods $clock] ? [dict get $block_periods $clock] : $fastest}]
    set limit [expr {max(0.01 * $period, 3.0)}]
    set difference [expr {[lindex $model_figure 0] - [lindex $block_figure 0]}]
    set block_value [arc_value $check $group $block_figure]
    set model_value [arc_value $check $group [lreplace $model_figure 1 1 [lindex $block_figure 1]]]
    set label [dict get $names $check]
    if {$block_value eq ""} {
      set label "$label slack"
      set block_value [lindex $block_figure 0]
      set model_value [lindex $model_figure 0]
    }
    set result [expr {abs($difference) <= $limit && [lindex $model_figure 2] eq $clock ? "pass" : "FAIL"}]
    lappend rows [list $group $label $clock [format %.1f $block_value] [format %.1f $model_value] \
      [format %+.1f [expr {$model_value - $block_value}]] [format %.1f $limit] $result]
  }
}

# Compare the model's clock insertion with the block's tree at nominal delays
dict for {clock range} [dict get $block_figures insertion] {
  set limit [expr {max(0.01 * [dict get $block_periods $clock], 3.0)}]
  foreach index {0 1} label {"insertion earliest" "insertion latest"} {
    if {![dict exists $insertion $clock] || [llength [dict get $insertion $clock]] != 2} {
      lappend rows [list $clock $label $clock [format %.1f [lindex $range $index]] none - - FAIL]
      continue
    }
    set block_value [lindex $range $index]
    set model_value [lindex [dict get $insertion $clock] $index]
    set difference [expr {$model_value - $block_value}]
    lappend rows [list $clock $label $clock [format %.1f $block_value] [format %.1f $model_value] \
      [format %+.1f $difference] [format %.1f $limit] [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]]
  }
}

# Print the table and count its rows with the checks above
set format "%-16s %-24s %-16s %9s %9s %8s %6s  %s"
set table [list [format $format group check clock block model diff limit result]]
foreach row $rows {
  lappend table [format $format {*}$row]
  if {[lindex $row end] eq "pass"} { incr passed } else { incr failed }
}
lappend table "" "Exceptions from ports, which no model carries, and the block's worst slack under them:"
foreach exception [dict get $block_figures exceptions] {
  lappend table "  $exception"
}
dict for {group figure} [dict get $block_figures bounded] {
  lappend table [format "  %-16s %8.1f ps at %s" $group [lindex $figure 0] [lindex $figure 1]]
}
puts [join $table "\n"]
set file [open $out/result.txt w]
puts $file [join $table "\n"]
puts $file "$mode $corner: $passed passed, $failed failed"
close $file
puts "$mode $corner: $passed passed, $failed failed"
if {$failed} { error "the views of the $mode mode at the $corner corner differ from the block" }
