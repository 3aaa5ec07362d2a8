# Power grid

source flow/common.tcl
open_stage 2_floorplan

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose straps are the block's pins
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Space the M5 straps so that at least three pairs cross the narrowest macro's M4 supply pins,
# which carry the regfiles' current and set the worst drop
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Cover the whole core with M8 and M9, which carry no signals, so that the regfiles on the east
# edge and the SRAMs on the west edge sit under the mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to the mesh through the M7 straps, since no via stack is built from M6 to M8 without
# them. Space the V6 and V8 cuts wider than the default, which breaks their spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

# Write the feed points for sign-off. The chip's bumps lie on a 21.6 um checkerboard, VDD where
# both indices are even and VSS where both are odd, so each rail has a bump every 43.2 um. Each bump
# is a 16 um pad, and it feeds every crossing of its rail's M8 and M9 straps under it. The block may
# sit at any offset to the checkerboard, so the points are written with it centred on the block
# and shifted by half a rail's pitch in x and in y.
set bump_pitch 21.6
set pad_half 8.0
set core [[ord::get_db_block] getCoreArea]
set centre_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
set centre_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]

# Collect the M9 columns and M8 rows of each rail
foreach net {VDD VSS} {
  set columns($net) {}
  set rows($net) {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set x0 [microns [$box xMin]]
      set x1 [microns [$box xMax]]
      set y0 [microns [$box yMin]]
      set y1 [microns [$box yMax]]
      if {$layer eq "M9"} { lappend columns($net) [list [expr {($x0 + $x1) / 2.0}] $y0 $y1] }
      if {$layer eq "M8"} { lappend rows($net) [list [expr {($y0 + $y1) / 2.0}] $x0 $x1] }
    }
  }
}

foreach {offset shift_x shift_y} [list centred 0.0 0.0 x $bump_pitch 0.0 y 0.0 $bump_pitch] {
  set name [expr {$offset eq "centred" ? "3_pdn_sources.toml" : "3_pdn_sources_$offset.toml"}]
  set report [open $reports/$name w]
  puts $report "\[power\]"
  foreach net {VDD VSS} parity {0 1} {
    set points {}
    set bumps 0
    for {set i -7} {$i <= 7} {incr i} {
      for {set j -7} {$j <= 7} {incr j} {
        if {($i & 1) != $parity || ($j & 1) != $parity} continue
        set bump_x [expr {$centre_x + $shift_x + $bump_pitch * $i}]
        set bump_y [expr {$centre_y + $shift_y + $bump_pitch * ($j + 0.5)}]
        set fed 0
        foreach column $columns($net) {
          lassign $column x column_y0 column_y1
          if {abs($x - $bump_x) > $pad_half} continue
          foreach row $rows($net) {
            lassign $row y row_x0 row_x1
            if {abs($y - $bump_y) > $pad_half} continue
            if {$x < $row_x0 || $x > $row_x1 || $y < $column_y0 || $y > $column_y1} continue
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr fed
          }
        }
        if {$fed > 0} { incr bumps }
      }
    }
    puts "$net, bumps $offset: [llength $points] feed points under $bumps bumps"
    puts $report "sources.$net = \[[join [lsort -unique -dictionary $points] {, }]\]"
  }
  close $report
}

save_stage 3_pdn
