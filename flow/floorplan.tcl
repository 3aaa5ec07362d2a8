# Floorplan

source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Sum the area that the core must hold once the flip-flops carry scan
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Target utilization, taps, halos and the clock entry's gap
set utilization 0.54
set tap_distance 25.0
set macro_halo 1.08
set margin [expr {4 * $row_height}]
set clock_gap 10.0
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]

# Leave a little room between stacked macros, which their placement snaps to the track grid
set macro_spacing 0.5

# Stack macros in two pairs about the core's middle, leaving the gap where the clock enters
proc place_column {macros x orientation gap} {
  set height [expr {[microns [[[lindex $macros 0] getMaster] getHeight]] + $::macro_spacing}]
  set half [expr {[llength $macros] / 2}]
  set index 0
  foreach inst $macros {
    if {$index < $half} {
      set y [expr {$::core_middle + $gap / 2.0 + ($half - 1 - $index) * $height}]
    } else {
      set y [expr {$::core_middle - $gap / 2.0 - ($index - $half + 1) * $height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    incr index
  }
}

# Find the memories by their masters, in the order of their names
set history {}
set predictor {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend history $inst }
    fakeregfile_64x64 { lappend predictor $inst }
  }
}
if {[llength $history] != 4 || [llength $predictor] != 4} {
  error "expected four history SRAMs and four predictor regfiles, found [llength $history] and [llength $predictor]"
}

# Size a core twice as tall as it is wide, on the site grid. The taps' share of it is known only
# once they are placed, so size again with the share that the last pass measured.
# A grade that keeps its release's outline gives the core's width and height in um instead, and
# the utilization is then measured, not set.
set regfile_width [microns [[[lindex $predictor 0] getMaster] getWidth]]
set fixed_core [expr {[info exists ::env(FLOORPLAN_CORE_UM)] ? $::env(FLOORPLAN_CORE_UM) : ""}]
set tap_share 0.01
for {set pass 1} {1} {incr pass} {
  if {$fixed_core ne ""} {
    lassign $fixed_core core_width core_height
  } else {
    set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
    set core_width [expr {$site_width * round(sqrt($core_area / 2.0) / $site_width)}]
    set core_height [expr {$row_height * round(2.0 * $core_width / $row_height)}]
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts [format "Pass %d: core %.3f x %.3f um for %.0f um2 of cells after the scan swap (%d flip-flops) and %.0f um2 of macros" \
    $pass $core_width $core_height $cell_area $flop_count $macro_area]
  foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set core_middle [expr {($core_y0 + $core_y1) / 2.0}]

  # Place the history SRAMs on the west edge, mirrored so that their pins face east
  place_column $history $core_x0 MY $clock_gap

  # Place the predictor regfiles on the east edge, pins facing west
  place_column $predictor [expr {$core_x1 - $regfile_width}] R0 $clock_gap

  # Cut the rows around the macros and add taps
  tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # Measure the utilization: cells after the scan swap, taps and macros over the core
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} { lappend taps $inst }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set measured [expr {100.0 * ($cell_area + $macro_area + [llength $taps] * $tap_area) / $core_area}]
  puts [format "Utilization after the scan swap %.2f%% with %d taps" $measured [llength $taps]]
  if {$fixed_core ne "" || abs($measured - 100.0 * $utilization) <= 0.1} break
  if {$pass == 3} {
    error [format "utilization %.2f%% is off the %.0f%% target" $measured [expr {100.0 * $utilization}]]
  }

  # Take the taps and rows out before the next pass
  set tap_share [expr {[llength $taps] * $tap_area / $core_area}]
  foreach inst $taps { odb::dbInst_destroy $inst }
  foreach row [$block getRows] { odb::dbRow_destroy $row }
  foreach inst [concat $history $predictor] { $inst setPlacementStatus NONE }
}

# Keep the channels at the macro pins free of logic, for hold buffers at the SRAM inputs
set channel_width 5.0
foreach inst [concat $history $predictor] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  if {[$inst getOrient] eq "MY"} {
    set channel [list [expr {$x1 + $macro_halo}] [expr {$x1 + $macro_halo + $channel_width}]]
  } else {
    set channel [list [expr {$x0 - $macro_halo - $channel_width}] [expr {$x0 - $macro_halo}]]
  }
  set blockage [odb::dbBlockage_create $block [dbu [lindex $channel 0]] [$box yMin] [dbu [lindex $channel 1]] [$box yMax]]
  $blockage setSoft
}

# Place the pins of each edge
set west_layer M6
set east_layer M6
set south_layer M5

proc spread_pins {names layer side from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      west { set location [list $::die_x0 $position] }
      east { set location [list $::die_x1 $position] }
      south { set location [list $position $::die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $::pin_size($layer) -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

set die_x0 0.0
set die_y0 0.0
set die_x1 $die_width
# Make pins five wires wide. The width tables of M5 and M6 allow one, five or nine widths and so
# on, and the router marks a pin of any other size.
foreach layer {M5 M6} {
  set width [microns [[[$db getTech] findLayer $layer] getWidth]]
  set pin_size($layer) [list [expr {5 * $width}] [expr {5 * $width}]]
}

# West: the sample clock and reset at the middle, samples in to the north, coefficient writes out to the south
set west_top [expr {$core_middle + $clock_gap / 2.0}]
set west_bottom [expr {$core_middle - $clock_gap / 2.0}]
spread_pins {rst_smp_n clk_smp} $west_layer west $west_bottom $west_top
spread_pins [concat [port_names smp_data*] smp_valid smp_gate] $west_layer west $west_top [expr {$core_y1 - 2.0}]
spread_pins [concat [port_names eqw_data*] [port_names eqw_addr*] eqw_valid] $west_layer west [expr {$core_y0 + 2.0}] $west_bottom

# East: the detector clock and reset at the middle, bits in to the north, predictor coefficients out to the south
spread_pins {rst_dec_n clk_dec} $east_layer east $west_bottom $west_top
spread_pins [concat [port_names vb_data*] [port_names vb_type*] vb_valid vb_ready pc_ready] $east_layer east $west_top [expr {$core_y1 - 2.0}]
spread_pins [concat [port_names pc_data*] [port_names pc_ctx*] pc_valid] $east_layer east [expr {$core_y0 + 2.0}] $west_bottom

# South: pulse counts beside their controllers' sides, scan pairs spread between, test control at the middle
set core_center [expr {($core_x0 + $core_x1) / 2.0}]
set scan_pairs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins [port_names test_smp_pulses*] $south_layer south [expr {$core_x0 + 2.0}] [expr {$core_x0 + 6.0}]
spread_pins [lrange $scan_pairs 0 15] $south_layer south [expr {$core_x0 + 8.0}] [expr {$core_center - 4.0}]
spread_pins {scan_en scan_clk test_mode} $south_layer south [expr {$core_center - 3.0}] [expr {$core_center + 3.0}]
spread_pins [lrange $scan_pairs 16 31] $south_layer south [expr {$core_center + 4.0}] [expr {$core_x1 - 8.0}]
spread_pins [port_names test_dec_pulses*] $south_layer south [expr {$core_x1 - 6.0}] [expr {$core_x1 - 2.0}]

# Check that every port has been placed
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 2_floorplan
