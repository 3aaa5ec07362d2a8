# Release 1.1 counters and REVISION

source flow/common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Keep the start as DEF, which sign-off compares the result with
write_def $results/10_start.def
set report [open $reports/10_change.txt w]

proc note {line} {
  puts $line
  puts $::report $line
}

# Index the registers of the change by their plain names
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^(u_config|u_reset|u_link_rx)/} $name]} { dict set registers $name $inst }
}

proc register {name} {
  foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
    if {[dict exists $::registers $name$suffix]} { return [dict get $::registers $name$suffix] }
  }
  error "no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[plain_name $inst]/$pin is not connected" }
  return $net
}

# Step back from a net through buffers, so that a tap skips the hold buffers in front of a flip-flop
proc logic_net {net} {
  while {1} {
    set inst [driver_of $net]
    if {$inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
    set net [pin_net $inst A]
  }
}

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Find the net of the synchronous reset, active high or low, whose driver is nearest a point. The
# reset register's output is inverted, and the repair tree below it holds both polarities.
proc reset_net {active point} {
  set best ""
  set best_distance 0
  set queue [list [list [pin_net [register u_reset/smp_reset_q] QN] low]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net net_active
    set driver [driver_of $net]
    if {$net_active eq $active} {
      lassign [center [list $driver]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set next $net_active
      if {[string match INV* $master]} { set next [expr {$net_active eq "low" ? "high" : "low"}] }
      lappend queue [list [pin_net $inst Y] $next]
    }
  }
  if {$best eq ""} { error "no reset net active $active" }
  return $best
}

# Add a cell, of the regular Vt unless named, with its inputs in pin order, at the middle of the
# cells that it serves, and return its output net
set added {}
proc add_cell {name type inputs near {vt R}} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "no cell $type" }
  set inst [odb::dbInst_create $::block $master eco_$name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  set pins [lsort $pins]
  if {[llength $pins] != [llength $inputs]} { error "$type takes [llength $pins] inputs, not [llength $inputs]" }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block eco_${name}_out]
  [$inst findITerm Y] connect $output
  lassign [center $near] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}

# Move a flip-flop's D pin to a new net, and keep the old net
set moved_pins {}
proc reconnect_d {inst net} {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::moved_pins "[plain_name $inst]/D from [$old getName] to [$net getName]"
  return $old
}

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Decode the write of a counter, early from the registers and late from the state's next value.
# A write packet's last byte is taken exactly when the state leaves WRITE_HIGH (4) for IDLE (0)
# outside reset and outside the link clear, which is the acknowledge register; only the next
# state arrives late, so it enters last.
for {set bit 0} {$bit < 3} {incr bit} {
  set state_q($bit) [pin_net [register u_config/state\[$bit\]] QN]
  set state_d($bit) [logic_net [pin_net [register u_config/state\[$bit\]] D]]
}
set acknowledge_n [pin_net [register u_reset/acknowledge] QN]
set state [list [register u_config/state\[0\]] [register u_config/state\[1\]] [register u_config/state\[2\]]]
set state_high [add_cell state_high INVx1 [list $state_q(2)] $state]
set write_state [add_cell write_state AND5x1 [list $state_high $state_q(1) $state_q(0) [reset_net low [center $state]] $acknowledge_n] $state]
set write_state [add_cell write_state_send BUFx4 [list $write_state] $state]

# Drive the late next-state decode from the state registers to the counters, with a buffer at
# each end of the long wire. The cells from here to the counters' inputs are of the low Vts, since
# the state's next value arrives late in the cycle.
set counters {updates 0 dropped_bits 1 skipped_words 2 parity_errors 3 exports 4 predictor_updates 5}
set counter_flops {}
foreach {counter index} $counters {
  for {set bit 0} {$bit < 16} {incr bit} { lappend counter_flops [register u_config/$counter\[$bit\]] }
}
set to_idle [add_cell to_idle NOR3x2 [list $state_d(0) $state_d(1) $state_d(2)] $state SL]
set to_idle [add_cell to_idle_send BUFx8 [list $to_idle] $state SL]
set to_idle [add_cell to_idle_receive BUFx8 [list $to_idle] $counter_flops SL]

# Decode the address: 0x08 to 0x0F share bits 7:3
set address_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_flops [register u_config/address\[$bit\]]
  set address_n($bit) [pin_net [register u_config/address\[$bit\]] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set address($bit) [add_cell address_$bit INVx1 [list $address_n($bit)] [list [register u_config/address\[$bit\]]]]
}
set counter_page [add_cell counter_page AND5x1 [list $address(3) $address_n(4) $address_n(5) $address_n(6) $address_n(7)] $address_flops]
set counter_write [add_cell counter_write AND2x2 [list $write_state $counter_page] $address_flops]

# REVISION reads 0x0001 at 0x0E: bit 0 of the read value, which the 1.0 multiplexer leaves at 0 there
set answer [register u_config/answer_data\[0\]]
set revision [add_cell revision AND4x1 [list $counter_page $address(2) $address(1) $address_n(0)] [list $answer]]
set read_bit [pin_net $answer D]
set read_bit [add_cell revision_bit OR2x2 [list $read_bit $revision] [list $answer]]
reconnect_d $answer $read_bit

# Saturate and clear each counter. Bits 1 to 15 take (sum OR full) AND NOT clear. Bit 0 takes
# the cycle's count on a clear, which is the sum's bit 0 XOR the old bit 0, so that a clear keeps
# the event of its cycle. DROPPED_BITS adds a 2-bit count: its bits 1:0 take that count from the
# link receiver's register on a clear, and it is full when its bits 15:2 are all ones and the
# sum's bit 2 has fallen, which is a carry out for every value of the count.
foreach {counter index} $counters {
  set flops {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop($bit) [register u_config/$counter\[$bit\]]
    set count_n($bit) [pin_net $flop($bit) QN]
    set sum($bit) [pin_net $flop($bit) D]
    lappend flops $flop($bit)
  }
  set point [center $flops]
  set reset [reset_net high $point]

  # Clear on a write to this address
  set select {}
  foreach bit {2 1 0} {
    lappend select [expr {($index >> $bit) & 1 ? $address($bit) : $address_n($bit)}]
  }
  set write [add_cell ${counter}_write AND4x1 [list $counter_write {*}$select] $flops]
  set clear_n(low) [add_cell ${counter}_clear_n_low NAND2x2 [list $write $to_idle] [lrange $flops 0 7] SL]
  set clear_n(high) [add_cell ${counter}_clear_n_high NAND2x2 [list $write $to_idle] [lrange $flops 8 15] SL]
  set clear [add_cell ${counter}_clear AND2x2 [list $write $to_idle] [lrange $flops 0 1] SL]

  # Full when the old count reads all ones
  if {$counter eq "dropped_bits"} {
    set low 2
  } else {
    set low 0
  }
  set groups {}
  for {set first $low} {$first < 16} {incr first 4} {
    set inputs {}
    for {set bit $first} {$bit < min($first + 4, 16)} {incr bit} { lappend inputs $count_n($bit) }
    set group_flops [lrange $flops $first [expr {min($first + 3, 15)}]]
    set type [lindex {- - OR2x2 OR3x1 OR4x1} [llength $inputs]]
    lappend groups [add_cell ${counter}_zero_[llength $groups] $type $inputs $group_flops]
  }
  set full_low [add_cell ${counter}_full_low NOR3x1 [list [lindex $groups 0] [lindex $groups 1] $reset] $flops]
  if {$counter eq "dropped_bits"} {
    set full_high [add_cell ${counter}_full_high NOR3x1 [list [lindex $groups 2] [lindex $groups 3] $sum(2)] $flops]
  } else {
    set full_high [add_cell ${counter}_full_high NOR2x1 [list [lindex $groups 2] [lindex $groups 3]] $flops]
  }
  set full [add_cell ${counter}_full AND2x2 [list $full_low $full_high] $flops]

  # Next value of each bit
  if {$counter eq "dropped_bits"} {
    set events {}
    foreach bit {0 1} {
      set event_n [pin_net [register u_link_rx/count_dropped\[$bit\]] QN]
      lappend events [add_cell ${counter}_event_$bit INVx1 [list $event_n] [list $flop($bit)]]
    }
  } else {
    set events [list [add_cell ${counter}_event_0 XNOR2x1 [list $sum(0) $count_n(0)] [list $flop(0)]]]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    set half [expr {$bit < 8 ? "low" : "high"}]
    if {$bit < [llength $events]} {
      set held [add_cell ${counter}_held_$bit OR2x2 [list $sum($bit) $full] [list $flop($bit)]]
      set next [add_cell ${counter}_next_$bit AO22x1 [list $held $clear_n($half) [lindex $events $bit] $clear] [list $flop($bit)] L]
    } else {
      set next [add_cell ${counter}_next_$bit OA21x2 [list $sum($bit) $full $clear_n($half)] [list $flop($bit)] L]
    }
    reconnect_d $flop($bit) $next
  }
}

# Legalize the new cells with every old cell locked
set new [dict create]
foreach inst $added { dict set new $inst 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets: the new ones and those whose pins changed
global_route -end_incremental -congestion_report_file $reports/10_change_congestion.rpt
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
set wired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
detailed_route -output_drc $reports/10_change_drc.rpt -verbose 1
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}

# Report the change
note "[llength $added] cells added, 0 removed, 0 moved; [llength $moved_pins] flip-flop inputs moved; [dict size $touched] nets routed again, $wired of them still wired before detailed routing"
note "router violations $markers"
foreach pin $moved_pins {
  puts $report "moved $pin"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "added %-32s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
dict for {name net} $touched {
  puts $report "net $name"
}
close $report
if {$markers > 0} { error "the router left $markers violations" }
save_stage 10_route
