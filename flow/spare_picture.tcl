# Picture of the spare cells and the reset controller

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

# Cells of a change on the layout, if any, by name pattern
set fix_patterns [expr {[info exists ::env(PICTURE_FIX)] ? $::env(PICTURE_FIX) : ""}]

# Sort a cell into what the picture shows, with its colour
proc kind_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  foreach pattern $::fix_patterns {
    if {[string match $pattern $name]} { return {fix #d00000} }
  }
  if {[string match spare_* $name]} { return {spare #00a040} }
  if {[string match u_reset/* $name]} { return {controller #f0a000} }
  if {[$master isBlock]} { return {other #4060c0} }
  return {other #c8c8c8}
}

# Draw the die and its cells, with y upwards and the spare and changed cells drawn last, each
# marked by a ring so that single cells show at this scale
set width [pixels [$die xMax]]
set height [pixels [$die yMax]]
set svg [open $::env(PICTURE_SVG) w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height'>"
puts $svg "<rect x='0' y='0' width='$width' height='$height' fill='white' stroke='black'/>"
set counts [dict create fix 0 spare 0 controller 0]
foreach layer {other controller spare fix} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} continue
    lassign [kind_of $inst] kind color
    if {$kind ne $layer} continue
    if {$kind ne "other"} { dict incr counts $kind }
    set box [$inst getBBox]
    set x [pixels [$box xMin]]
    set y [pixels [expr {[$die yMax] - [$box yMax]}]]
    puts $svg "<rect x='$x' y='$y' width='[pixels [$box getDX]]' height='[pixels [$box getDY]]' fill='$color'/>"
    if {$kind in {spare fix}} {
      set cx [pixels [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [pixels [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}]]
      puts $svg "<circle cx='$cx' cy='$cy' r='3' fill='none' stroke='$color' stroke-width='0.8'/>"
    }
  }
}
puts $svg "</svg>"
close $svg
puts "drew [dict get $counts fix] cells of the fix, [dict get $counts spare] spare cells and [dict get $counts controller] other cells of the reset controller"
if {[dict get $counts spare] == 0} { error "no spare cell in $::env(PICTURE_DEF)" }
if {[llength $fix_patterns] && [dict get $counts fix] == 0} { error "no cell of the change in $::env(PICTURE_DEF)" }
