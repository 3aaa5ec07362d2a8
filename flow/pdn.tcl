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

# Space the M5 straps so that at least two pairs cross the narrowest macro's M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to the mesh through sparse M7 straps, since no via stack is built from M6 to M8 without
# them. Space the V6 and V8 cuts wider than the default, which breaks their spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

# Write the feed points for sign-off: each M9 strap, a quarter of its length from either end
set report [open $reports/3_pdn_sources.toml w]
puts $report "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set y0 [microns [$box yMin]]
      set length [expr {[microns [$box yMax]] - $y0}]
      foreach share {0.25 0.75} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y0 + $share * $length}]]
      }
    }
  }
  puts $report "sources.$net = \[[join [lsort -dictionary $points] {, }]\]"
}
close $report

save_stage 3_pdn
