# SRAM clock pins on the register tree

# Take the SRAM clock pins off their nets, so that the tree builder gives them no macro tree of
# their own. Returns pin and net pairs.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  return $detached
}

# Leaf nets of the tree below a clock net, each with the buffer that drives it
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

proc pin_distance {inst iterm} {
  set driver [$inst getBBox]
  set pin [$iterm getBBox]
  microns [expr {abs([$pin xMin] - [$driver xMin]) + abs([$pin yMin] - [$driver yMin])}]
}

# Hang each SRAM clock pin beside the leaf below its old net that brings the clock there first: the
# arrival at the leaf's buffer plus about 2 ps for each micron of new wire and load. Each macro's
# pins get a buffer of their own on the leaf buffer's input net, since their 25 fF a pin on a leaf
# of flip-flops slowed its edges past the clock slew limit.
proc hang_macro_clocks {detached macro_buffer} {
  set wire_cost 2.0
  set groups {}
  foreach {iterm net} $detached {
    set best ""
    foreach candidate [leaf_nets $net] {
      lassign $candidate buffer candidate_net
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
      set cost [expr {$arrival + $wire_cost * [pin_distance $buffer $iterm]}]
      if {$best eq "" || $cost < $best_cost} {
        set best $buffer
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      $iterm connect $net
      puts "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] stays on [$net getName]"
      continue
    }
    set feed [[$best findITerm A] getNet]
    $iterm connect $feed
    dict lappend groups [list [$iterm getInst] $feed] $iterm
  }

  set count 0
  dict for {key iterms} $groups {
    lassign $key inst feed
    set pins [lmap iterm $iterms {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -load_pins $pins -buffer_cell $macro_buffer -buffer_name macro_clock_$count \
      -net_name macro_clock_net_$count
    puts [format "%s clock pins on their own buffer from %s" [plain_name $inst] [$feed getName]]
    incr count
  }
}
