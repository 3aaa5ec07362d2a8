# Release 1.4 reset controller, REVISION and spare cells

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
  if {[regexp {^(u_config|u_reset)/} $name]} { dict set registers $name $inst }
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

# Place a new cell at the middle of the cells that it serves, for legalization later
set added {}
proc place_near {inst near} {
  set master [$inst getMaster]
  lassign [center $near] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

# Add a gate, of the regular Vt unless named, with its inputs in pin order, and return its output net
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
  place_near $inst $near
  return $output
}

# Find the next scan flip-flop of a chain, through buffers
proc next_scan_input {net} {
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

# Move a cell's input pin to a new net
set moved_pins {}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::moved_pins "[plain_name $inst]/$pin from [$old getName] to [$net getName]"
  return $old
}

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Find the controller's registers and the nets that the fix reads. Each flip-flop's D is its next
# value and its QN the complement of its state, and each reset synchronizer's QN is its reset.
set closing [register u_reset/closing]
set reopening [register u_reset/reopening]
set smp_reset [register u_reset/smp_reset_q]
set closed [register u_reset/closed]
set reopening_sync [register u_reset/u_closing_sync/stage2\[1\]]
set smp_own [pin_net [register u_reset/u_smp_own/stage2] QN]
set dec_in_smp [pin_net [register u_reset/u_dec_in_smp/stage2] QN]
set reopening_n [pin_net $reopening QN]
set smp_reset_n [pin_net $smp_reset QN]
set controller [list $closing $reopening]

# Check that bit 1 of the closing synchronizer carries reopening, through at most one inverter
set first [driver_of [pin_net [register u_reset/u_closing_sync/stage1\[1\]] D]]
if {![string match INV* [[$first getMaster] getName]] || [pin_net $first A] ne $reopening_n} {
  error "u_closing_sync bit 1 does not carry reopening"
}

# Count the clk_smp cycles with smp_own held, in a thermometer code, so that it is known after its
# length from any start. Its flip-flops join the chain after reopening, on reopening's clock leaf
# and scan enable.
set clock [pin_net $reopening CLK]
set scan_enable [pin_net $reopening SE]
set chain_next [pin_net $reopening QN]
set chain_successor [next_scan_input $chain_next]
if {$chain_successor eq "" || [pin_net $chain_successor SI] ne $chain_next} { error "reopening drives no scan input directly" }
set smp_own_n [add_cell own_n INVx1 [list $smp_own] $controller]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set count_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
  set name "u_reset/own_held\\\[$bit\\\]\$_DFF_P_"
  set flop [odb::dbInst_create $block $flop_master $name]
  if {$bit == 0} {
    set next $smp_own
  } else {
    set next [add_cell own_held_$bit NOR2x1 [list $smp_own_n $count_n] $controller]
  }
  [$flop findITerm D] connect $next
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $chain_next
  set count_n [odb::dbNet_create $block eco_own_held_${bit}_n]
  [$flop findITerm QN] connect $count_n
  set chain_next $count_n
  place_near $flop $controller
  lappend count_flops $flop
}
reconnect $chain_successor SI $chain_next
note "count flip-flops chained after u_reset/reopening, before [plain_name $chain_successor]"

# End reopening when the count is full. Its next value is an AO32 whose AND of three takes
# closed_seen twice, so the second of them takes the count instead.
set reopening_next [driver_of [pin_net $reopening D]]
if {[[$reopening_next getMaster] getName] ne "AO32x1_ASAP7_75t_R" || [pin_net $reopening_next A2] ne [pin_net $reopening_next A3]} {
  error "reopening's next value is not the AO32 with closed_seen on A2 and A3"
}
reconnect $reopening_next A3 $count_n

# Raise smp_reset only while reopening is low, and hold it until smp_own falls
set smp_reset_q [add_cell smp_reset_q INVx1 [list $smp_reset_n] [list $smp_reset]]
set held [add_cell smp_reset_next AO22x1 [list [pin_net $smp_reset D] $reopening_n $smp_own $smp_reset_q] [list $smp_reset]]
reconnect $smp_reset D $held

# Withdraw closed while clk_dec sees reopening
set reopening_seen_n [pin_net $reopening_sync QN]
reconnect $closed D [add_cell closed_next AND2x2 [list [pin_net $closed D] $reopening_seen_n] [list $closed]]

# REVISION reads 0x0002 at 0x0E: bit 0 of the answer drops the old value there and bit 1 takes it.
# The read multiplexer leaves both bits at 0 at that address.
set address_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_flops [register u_config/address\[$bit\]]
  set address_n($bit) [pin_net [register u_config/address\[$bit\]] QN]
}
set answer0 [register u_config/answer_data\[0\]]
set answer1 [register u_config/answer_data\[1\]]
set high [add_cell revision_high AND5x1 [list $address_n(0) $address_n(4) $address_n(5) $address_n(6) $address_n(7)] $address_flops]
set low [add_cell revision_low NOR3x1 [list $address_n(1) $address_n(2) $address_n(3)] $address_flops]
set revision_n [add_cell revision_n NAND2x1 [list $high $low] [list $answer0]]
set revision [add_cell revision AND2x2 [list $high $low] [list $answer1]]
reconnect $answer0 D [add_cell revision_bit0 AND2x2 [list [pin_net $answer0 D] $revision_n] [list $answer0]]
reconnect $answer1 D [add_cell revision_bit1 OR2x2 [list [pin_net $answer1 D] $revision] [list $answer1]]

# Add the spare cells
source flow/spares.tcl
set spares [add_spares $reports/10_spares.txt]

# Legalize the new cells with every old cell locked
set new [dict create]
foreach inst [concat $added $spares] { dict set new $inst 1 }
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
foreach inst [concat $added $spares] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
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

# Write the chains with the count in them, for the scan checks of this release. The chain that
# holds the count is found by its tail, walking the scan inputs on from reopening.

set tail $reopening
for {set next [next_scan_input [pin_net $tail QN]]} {$next ne ""} {set next [next_scan_input [pin_net $tail QN]]} {
  set tail $next
}
set chains_in [open $::env(RESET_BASE_REPORTS)/6_scan_chains.txt]
set chains_out [open $reports/6_scan_chains.txt w]
set lengthened 0
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(chain \d+ +\S+ +)(\d+)( flip-flops +\S+ \.\.\. )(\S+)$} $line -> start count middle last] && $last eq [plain_name $tail]} {
    set line [format "%s%d%s%s" $start [expr {$count + [llength $count_flops]}] $middle $last]
    note "the count lengthens [lindex $line 0] [lindex $line 1] to [lindex $line 3] flip-flops"
    incr lengthened
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if {$lengthened != 1} { error "no chain of $::env(RESET_BASE_REPORTS)/6_scan_chains.txt ends on [plain_name $tail]" }

# Report the change
note "[llength $added] cells added for the fix, [llength $spares] spare cells, 0 removed, 0 moved; [llength $moved_pins] pins moved; [dict size $touched] nets routed again, $wired of them still wired before detailed routing"
note "router violations $markers"
foreach pin $moved_pins {
  puts $report "moved $pin"
}
foreach inst [concat $added $spares] {
  lassign [$inst getLocation] x y
  puts $report [format "added %-32s %-20s %8.3f %8.3f" [plain_name $inst] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
dict for {name net} $touched {
  puts $report "net $name"
}
close $report
if {$markers > 0} { error "the router left $markers violations" }
save_stage 10_route
