# Global placement

source flow/common.tcl
open_stage 4_scan_swap

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# Find the cells where a fast clock enters: the controller's own gate, flip-flops and multiplexer,
# and the root clock gates right behind them. Root gates are the clock-gate wrappers' cells; the
# gates that synthesis infers stay with their registers.
set root_gates */u_icg

proc clock_entry_cells {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set found {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [dict exists $found [$inst getName]]} continue
      if {[regexp {^(DFF|SDF)} $master]} {
        if {$net eq $port_net} { dict set found [$inst getName] $inst }
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match ICG* $master] && $net ne $port_net} {
        if {[string match $::root_gates [plain_name $inst]]} { dict set found [$inst getName] $inst }
        continue
      }
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  dict values $found
}

# Pack cells into the free sites of the rows nearest a point on the core's edge, and fix them there
proc place_beside {cells side y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$side eq "west" && [$box xMin] != [$core xMin]} continue
    if {$side eq "east" && [$box xMax] != [$core xMax]} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { lappend taken [$inst getBBox] }
  }
  set cells [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {$side eq "west" ? [$box xMin] + 2 * $site : [$box xMax] - 2 * $site}]
    while {[llength $cells] && [$box xMin] <= $x && $x <= [$box xMax]} {
      set inst [lindex $cells 0]
      set width [[$inst getMaster] getWidth]
      set x0 [expr {$side eq "west" ? $x : $x - $width}]
      set clash 0
      foreach other $taken {
        if {$x0 < [$other xMax] && [$other xMin] < $x0 + $width && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
          set clash 1
        }
      }
      if {!$clash} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [$inst getBBox]
        set cells [lrange $cells 1 end]
        set x [expr {$side eq "west" ? $x0 + $width + $site : $x0 - $site}]
      } else {
        set x [expr {$side eq "west" ? $x + $site : $x - $site}]
      }
    }
    if {![llength $cells]} return
  }
  error "no room for the clock entry cells on the $side edge"
}

foreach {port side} {clk_smp west clk_dec east} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set cells [clock_entry_cells $port]
  place_beside $cells $side [expr {([$box yMin] + [$box yMax]) / 2}]
  puts "Fixed [llength $cells] cells beside $port: [lsort [lmap inst $cells {plain_name $inst}]]"
}

# Place for timing at a density a little above the utilization, which leaves room around the macros
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

save_stage 5_global_place
