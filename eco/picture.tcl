# Picture of the ECO's cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 4.0

proc pixels {value} {
  format %.1f [expr {$value * $::scale / $::units}]
}

# Draw the die, its cells in grey, the SRAMs in blue, the configuration registers in orange and
# the ECO's cells in red, with y upwards
set width [pixels [$die xMax]]
set height [pixels [$die yMax]]
set svg [open $::env(PICTURE_SVG) w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height'>"
puts $svg "<rect x='0' y='0' width='$width' height='$height' fill='white' stroke='black'/>"
set counts [dict create eco 0 config 0]
foreach layer {other config eco} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} continue
    set name [$inst getName]
    if {[string match eco_* $name]} {
      set kind eco
      set color "#d00000"
    } elseif {[regexp {^u_config\\?/} $name]} {
      set kind config
      set color "#f0a000"
    } elseif {[$master isBlock]} {
      set kind other
      set color "#4060c0"
    } else {
      set kind other
      set color "#c8c8c8"
    }
    if {$kind ne $layer} continue
    if {$kind ne "other"} { dict incr counts $kind }
    set box [$inst getBBox]
    set x [pixels [$box xMin]]
    set y [pixels [expr {[$die yMax] - [$box yMax]}]]
    puts $svg "<rect x='$x' y='$y' width='[pixels [$box getDX]]' height='[pixels [$box getDY]]' fill='$color'/>"
  }
}
puts $svg "</svg>"
close $svg
puts "drew [dict get $counts eco] cells of the ECO and [dict get $counts config] configuration registers"
if {[dict get $counts eco] == 0} { error "no cell of the ECO in $::env(PICTURE_DEF)" }
