# Spare cells

# Cells of one cluster by kind, all of the regular Vt. The kit's 7.5-track library has no two-input
# multiplexer, so an AO22 with an inverter of its own stands in for one: a later change drives the
# select into mux_inv and onto A2, takes the inverse from mux_inv onto B2, and the data onto A1 and B1.
set spare_kinds {
  flop0 SDFHx1 flop1 SDFHx1 inv0 INVx1 inv1 INVx1 nand NAND2x1 nor NOR2x1
  aoi AOI22x1 oai OAI22x1 mux_ao AO22x1 mux_inv INVx1 tie TIELOx1
}

# Lattice of cluster points over the core, as columns by rows. A cluster takes 1.50 um2, and the
# 0.81% of the 18,328 um2 core between 1.3's 62.19% and the planned 63% is 149 um2, or 99 clusters.
# This lattice keeps 100 points on the standard-cell rows, 11.97 um apart in x and 10.64 um in y.
set spare_columns 8
set spare_rows 18

# Find the site in a row nearest a point's x where a cell of the given width fits, as x and distance
proc spare_best_site {row_y width x} {
  lassign [dict get $::spare_row_span $row_y] x0 x1 site
  set best ""
  set left $x0
  foreach interval [concat [dict get $::spare_taken $row_y] [list [list $x1 $x1]]] {
    lassign $interval start end
    if {$start - $left >= $width} {
      set want [expr {$x - $width / 2}]
      set want [expr {min(max($want, $left), $start - $width)}]
      set low [expr {$x0 + (($want - $x0) / $site) * $site}]
      foreach candidate [list $low [expr {$low + $site}]] {
        if {$candidate < $left || $candidate + $width > $start} continue
        set distance [expr {abs($candidate + $width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
      }
    }
    set left [expr {max($left, $end)}]
  }
  return $best
}

proc spare_take {row_y start end} {
  dict set ::spare_taken $row_y [lsort -integer -index 0 [concat [dict get $::spare_taken $row_y] [list [list $start $end]]]]
}

# Scan chains as traced from the scan_in ports, each with its domain and flip-flops
proc spare_next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV)} $master]} { lappend further [[$inst findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  return ""
}

proc spare_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set members {}
    set seen {}
    set inst [spare_next_scan_input [$port getNet]]
    while {$inst ne "" && ![dict exists $seen $inst]} {
      dict set seen $inst 1
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
      set inst [expr {$net eq "NULL" ? "" : [spare_next_scan_input $net]}]
    }
    set domain [expr {[llength $members] ? [clock_domain [lindex $members 0]] : ""}]
    dict set chains $index [list $domain $members]
  }
  return $chains
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add the spare clusters to the open block, report them, and return the new instances. Every input
# of a cluster is tied low by its own TIELO, clock and scan enable included, and every output is
# left open. The combinational cells, tie cells and tie nets are marked dont_touch for later repair.
# The flip-flops are not, since the tree builder stops on a dont_touch flip-flop (ODB-0370). A later
# change must clear the mark on a spare and its tie net before rewiring them, since the database
# refuses to connect pins of a dont_touch cell or net (ODB-0369, ODB-0372).
proc add_spares {{report_file ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lines {}

  # Index the rows by their bottom edge
  set ::spare_row_span {}
  set ::spare_taken {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::spare_row_span [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set ::spare_taken [$box yMin] {}
    set row_height [$box dy]
  }

  # Collect the blocked boxes: macros and placement blockages
  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Mark what the placed cells and the blocked boxes cover in each row
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $::spare_taken $y]} { dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]] }
    }
  }
  dict for {y span} $::spare_row_span {
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y < $y1 && $y + $row_height > $y0} { dict lappend ::spare_taken $y [list $x0 $x1] }
    }
    dict set ::spare_taken $y [lsort -integer -index 0 [dict get $::spare_taken $y]]
  }

  # Measure the standard-cell area: the rows less what the macros and blockages cover of them
  set free_area 0
  dict for {y span} $::spare_row_span {
    lassign $span x0 x1
    set covered {}
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$y < $by1 && $y + $row_height > $by0 && $bx0 < $x1 && $bx1 > $x0} {
        lappend covered [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
      }
    }
    set length [expr {$x1 - $x0}]
    set reach $x0
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval start end
      set start [expr {max($start, $reach)}]
      if {$end > $start} {
        set length [expr {$length - ($end - $start)}]
        set reach $end
      }
    }
    set free_area [expr {$free_area + double($length) * $row_height}]
  }
  set free_area [expr {$free_area / pow([$block getDbUnitsPerMicron], 2)}]

  # Keep the lattice points that lie on a row and outside every blocked box. The rows stop at the
  # macros' halos.
  set pitch_x [expr {double([$core dx]) / $::spare_columns}]
  set pitch_y [expr {double([$core dy]) / $::spare_rows}]
  set points {}
  for {set row 0} {$row < $::spare_rows} {incr row} {
    for {set column 0} {$column < $::spare_columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
      set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      if {![dict exists $::spare_row_span $row_y]} continue
      lassign [dict get $::spare_row_span $row_y] x0 x1
      if {$x < $x0 || $x >= $x1} continue
      set inside 0
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { set inside 1 }
      }
      if {!$inside} { lappend points [list $x $y] }
    }
  }
  set digits [expr {max(2, [string length [expr {[llength $points] - 1}]])}]

  # Place the widest cells first, so that the flip-flops sit nearest their points
  set order {}
  foreach {kind cell} $::spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "no cell ${cell}_ASAP7_75t_R in the libraries" }
    lappend order [list $kind $master [$master getWidth]]
  }
  set order [lsort -integer -decreasing -index 2 $order]

  # Build each cluster
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  if {$power eq "NULL" || $ground eq "NULL"} { error "no VDD or VSS net" }
  set added {}
  set cluster_lines {}
  set displacements {}
  set area 0.0
  set kinds_count {}
  foreach point $points {
    lassign $point px py
    set id [format "%0${digits}d" [llength $cluster_lines]]
    set tie_net [odb::dbNet_create $block spare_${id}_low]
    if {$tie_net eq "NULL"} { error "net spare_${id}_low is in the block already" }
    set cells {}
    set farthest 0
    foreach item $order {
      lassign $item kind master width
      set inst [odb::dbInst_create $block $master spare_${id}_$kind]
      if {$inst eq "NULL"} { error "spare_${id}_$kind is in the block already" }
      dict incr kinds_count [$master getName]
      set area [expr {$area + [microns $width] * [microns [$master getHeight]]}]

      # Find the nearest free sites, row by row outward from the point
      set best ""
      set home [expr {[$core yMin] + (($py - [$core yMin]) / $row_height) * $row_height}]
      for {set step 0} {$step < 400} {incr step} {
        set row_y [expr {$home + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $row_height}]
        set rise [expr {abs($row_y + $row_height / 2 - $py)}]
        if {$best ne "" && $rise - $row_height > [lindex $best 2]} break
        if {$best ne "" && $rise >= [lindex $best 2]} continue
        if {![dict exists $::spare_row_span $row_y]} continue
        set site [spare_best_site $row_y $width $px]
        if {$site eq ""} continue
        set cost [expr {[lindex $site 1] + $rise}]
        if {$best eq "" || $cost < [lindex $best 2]} { set best [list $row_y [lindex $site 0] $cost] }
      }
      if {$best eq ""} { error "no free sites for spare_${id}_$kind near [microns $px] [microns $py] um" }
      lassign $best row_y x cost
      $inst setOrient [lindex [dict get $::spare_row_span $row_y] 3]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      spare_take $row_y $x [expr {$x + $width}]
      set farthest [expr {max($farthest, $cost)}]
      lappend displacements [microns $cost]

      # Tie every input low, the clock pin included, leave the outputs open and join the supplies
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        switch [$mterm getSigType] {
          POWER { $iterm connect $power }
          GROUND { $iterm connect $ground }
          default {
            if {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} { $iterm connect $tie_net }
          }
        }
      }
      if {$kind ni {flop0 flop1}} { $inst setDoNotTouch 1 }
      lappend cells $inst
    }
    $tie_net setDoNotTouch 1
    lappend added {*}$cells
    lappend cluster_lines [format "cluster %s at %7.3f %7.3f um, %d cells, farthest %.3f um from the point" \
      $id [microns $px] [microns $py] [llength $cells] [microns $farthest]]
  }

  # Summarize the clusters
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set kinds_text {}
  dict for {name count} $kinds_count { lappend kinds_text "$count $name" }
  set flop_count [dict get $kinds_count SDFHx1_ASAP7_75t_R]
  lappend lines [format "%d spare clusters of %d cells, %d cells in all (%d flip-flops), %.2f um2" \
    [llength $points] [expr {[llength $::spare_kinds] / 2}] [llength $added] $flop_count $area]
  lappend lines [format "lattice of %d columns by %d rows over the core, pitch %.3f um in x and %.3f um in y, %d points on the standard-cell area of %.0f um2" \
    $::spare_columns $::spare_rows [microns $pitch_x] [microns $pitch_y] [llength $points] $free_area]
  lappend lines "kinds: [join $kinds_text {, }]"
  lappend lines [format "spare cells take %.3f%% of the core of %.1f um2" [expr {100.0 * $area / $core_area}] $core_area]
  set ranked [lsort -real $displacements]
  lappend lines [format "distance of a cell from its point: mean %.3f um, median %.3f um, max %.3f um" \
    [expr {[tcl::mathop::+ {*}$ranked] / [llength $ranked]}] [lindex $ranked [expr {[llength $ranked] / 2}]] [lindex $ranked end]]
  lappend lines {*}$cluster_lines

  # Find the nearest chained flip-flop of each domain to every spare flip-flop, and the spread of
  # that domain's chain lengths once the spare joins the chain
  set chains [spare_scan_chains]
  set lengths {}
  set chained {}
  dict for {index chain} $chains {
    lassign $chain domain members
    dict lappend lengths $domain [llength $members]
    foreach inst $members {
      lassign [spare_center $inst] x y
      dict lappend chained $domain [list $x $y $inst $index [llength $members]]
    }
  }
  set worst 0.0
  foreach inst $added {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} continue
    lassign [spare_center $inst] sx sy
    set parts {}
    foreach domain [lsort [dict keys $chained]] {
      set nearest ""
      foreach entry [dict get $chained $domain] {
        lassign $entry x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}$entry] }
      }
      lassign $nearest distance x y neighbour index length
      set others [dict get $lengths $domain]
      set position [lsearch -exact -integer $others $length]
      set after [lsort -integer [lreplace $others $position $position [expr {$length + 1}]]]
      set spread [expr {100.0 * ([lindex $after end] - [lindex $after 0]) / [lindex $after end]}]
      set worst [expr {max($worst, $spread)}]
      lappend parts [format "%s %s chain %d, %.2f um, %d to %d, spread %.2f%%" \
        $domain [plain_name $neighbour] $index [microns $distance] $length [expr {$length + 1}] $spread]
    }
    lappend lines "[$inst getName] nearest chained: [join $parts {; }]"
  }
  dict for {domain values} $lengths {
    lappend lines "chains on $domain: [llength $values] of [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values] flip-flops"
  }
  lappend lines [format "stitching one spare flip-flop into its nearest chain of either domain leaves a spread of %.2f%% at most, limit 5%%" $worst]

  # Print the summary, and every line unless a report file takes them
  if {$report_file eq ""} {
    puts [join $lines \n]
  } else {
    puts [join [lrange $lines 0 4] \n]
    puts [join [lrange $lines end-2 end] \n]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "Spare cells reported in $report_file"
  }
  unset ::spare_row_span ::spare_taken
  return $added
}
