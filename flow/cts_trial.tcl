# Clock tree trial

source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree, which would otherwise build them a tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable

# Hang each SRAM clock pin on the leaf of the register tree below its old net that brings the clock
# there first: the arrival at the leaf's buffer plus about 2 ps for each micron of new wire and load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set wire_cost 2.0

proc leaf_nets {net} {
  set found {}
  set nets [list [list "" $net]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry driver net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [list $inst [[$inst findITerm Y] getNet]]
      } elseif {$driver ne "" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend found [list $driver $net]
      }
    }
  }
  lsort -unique $found
}

proc distance {inst iterm} {
  set driver [$inst getBBox]
  set pin [$iterm getBBox]
  microns [expr {abs([$pin xMin] - [$driver xMin]) + abs([$pin yMin] - [$driver yMin])}]
}

set hung {}
foreach {iterm net} $macro_clocks {
  set best ""
  foreach candidate [leaf_nets $net] {
    lassign $candidate buffer candidate_net
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    set cost [expr {$arrival + $wire_cost * [distance $buffer $iterm]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lappend hung $iterm $net $best
}

foreach {iterm net best} $hung {
  if {$best eq ""} {
    $iterm connect $net
    puts "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] stays on [$net getName]"
    continue
  }
  lassign $best buffer best_net
  $iterm connect $best_net

  # Upsize the buffer to carry the SRAM's pin and wire
  $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  puts [format "%s/%s on %s, %.1f um from its buffer" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] \
    [$best_net getName] [distance $buffer $iterm]]
}

detailed_placement
check_placement
save_stage 8_cts_trial
write_def $results/8_cts_trial.def
