# Standard-cell density between the macro columns

source flow/common.tcl
read_db $results/$::env(DENSITY_STAGE).odb
set block [ord::get_db_block]

# Find the band between the columns and the channels at their pins
set halo 1.08
set channel_width 5.0
set west 0.0
set east 1e9
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {max($west, [microns [$box xMax]] + $halo + $channel_width)}]
  } else {
    set east [expr {min($east, [microns [$box xMin]] - $halo - $channel_width)}]
  }
}
set core [$block getCoreArea]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]

# Sum the rows' area in the band, and the cells whose middle lies in it
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max($west, [microns [$box xMin]])}]
  set x1 [expr {min($east, [microns [$box xMax]])}]
  if {$x1 > $x0} { set row_area [expr {$row_area + ($x1 - $x0) * [microns [$box dy]]}] }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] ni {CORE CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x < $west || $x > $east} continue
  set cell_area [expr {$cell_area + [microns [$box dx]] * [microns [$box dy]]}]
  incr cells
}
if {$row_area <= 0.0} { error "no rows between the macro columns" }

set line [format "%s: band %.1f to %.1f um (%.1f um wide), %d cells of %.0f um2 on %.0f um2 of rows, density %.1f%%" \
  $::env(DENSITY_STAGE) $west $east [expr {$east - $west}] $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts $line
set report [open $reports/$::env(DENSITY_STAGE)_density.txt w]
puts $report $line
close $report
