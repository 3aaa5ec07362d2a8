# Release 1.6 parity error injection on spare cells

source flow/common.tcl
source flow/spares.tcl
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $reports/11_change.txt w]

proc note {line} {
  puts $line
  puts $::report $line
}

# Find a register by its plain name
proc register {name} {
  foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
    set inst [$::block findInst $name$suffix]
    if {$inst ne "NULL"} { return $inst }
  }
  error "no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[plain_name $inst]/$pin is not connected" }
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

# Read the nets that the decode search found, a role on each line
set roles [dict create]
set channel [open $::env(DECODE_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set role [lindex $line 0]
  if {$role eq "decode"} { set role [string trimright [lindex $line 3] :] }
  if {![dict exists $roles $role]} { dict set roles $role [lindex $line 1] }
}
close $channel

proc role {name} {
  if {![dict exists $::roles $name]} { error "the decode search gives no $name" }
  find_net [dict get $::roles $name]
}

# Nets whose routing changes, and every pin moved
set touched [dict create]
set moved_pins {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend ::moved_pins "[plain_name $inst]/$pin from [$old getName] to [$net getName]"
}

# Free spare cells by cell type
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict lappend free [string map {_ASAP7_75t_R ""} [[$inst getMaster] getName]] $inst
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [spare_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Take the free spare of a kind nearest the middle of the cells that it joins
set used {}
proc take_spare {type near} {
  lassign [centre $near] x y
  set best ""
  foreach inst [dict get $::free $type] {
    lassign [spare_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "no free spare $type" }
  lassign $best inst distance
  set rest [lsearch -all -inline -not -exact [dict get $::free $type] $inst]
  dict set ::free $type $rest
  return [list $inst [microns $distance]]
}

# Take a spare off its tie net. The combinational spares and the tie nets carry dont_touch, which
# the database would otherwise refuse the change for, so the mark comes off the spare for good and
# off its tie net while its pin leaves.
proc untie {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    if {$tie eq "NULL"} continue
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    touch $tie
  }
}

# Use a spare gate: its inputs in pin order, its output on a new net named after its function
proc gate {name type inputs near function} {
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [lsearch -exact $near $driver] < 0} { lappend near $driver }
  }
  lassign [take_spare $type $near] inst distance
  untie $inst
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  set pins [lsort $pins]
  if {[llength $pins] != [llength $inputs]} { error "$type takes [llength $pins] inputs, not [llength $inputs]" }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block eco_$name]
  if {$output eq "NULL"} { error "net eco_$name is in the block already" }
  [$inst findITerm Y] connect $output
  touch $output
  lappend ::used [list $inst $function $distance]
  return $output
}

# Walk a clock net up through the tree's buffers to the clock controller, and return the
# controller's cell, or "" when a clock gate or anything else comes first
proc clock_controller {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    if {[string match u_occ_smp/* [plain_name $inst]]} { return $inst }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [pin_net $inst A]
  }
  return ""
}

# Walk the scan enable up through its buffers and inverter pairs to the port
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return [expr {$inverted % 2 == 0}] }
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    if {[string match INV* [[$inst getMaster] getName]]} { incr inverted }
    set net [pin_net $inst A]
  }
  return 0
}

proc distance {a b} {
  lassign [spare_center $a] ax ay
  lassign [spare_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Start the incremental global route before any connection changes
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Take the spare flip-flop nearest the configuration registers that the new one sits beside
set control0 [register u_config/control\[0\]]
set value_low0 [register u_config/value_low\[0\]]
set answer0 [register u_config/answer_data\[0\]]
lassign [take_spare SDFHx1 [list $control0 $value_low0 $answer0]] flop flop_distance
untie $flop
set inject_n [odb::dbNet_create $block eco_parity_inject_n]
[$flop findITerm QN] connect $inject_n
touch $inject_n
lappend used [list $flop "PARITY_INJECT register, its QN the inverse of the bit" $flop_distance]

# Name the RTL register that the spare holds, for the equivalence proof's pairing by name
set channel [open $reports/11_register_names.txt w]
puts $channel "# Spare flip-flops and the RTL registers they hold"
puts $channel "[$flop getName] u_config/parity_inject"
close $channel

# Clock it from the nearest clk_smp leaf that has only tree buffers up to the clock controller.
# The controller's own gate passes every functional cycle, and a leaf of an enabled register's gate
# would lose writes.
set scan_chains [spare_scan_chains]
set leaf ""
dict for {index chain} $scan_chains {
  lassign $chain domain members
  if {$domain ne "clk_smp"} continue
  foreach inst $members {
    set net [pin_net $inst CLK]
    set length [distance $inst $flop]
    if {$leaf ne "" && $length >= [lindex $leaf 1]} continue
    if {[clock_controller $net] eq ""} continue
    set leaf [list $net $length $inst]
  }
}
if {$leaf eq ""} { error "no ungated clk_smp leaf" }
lassign $leaf leaf_net leaf_length leaf_register
[$flop findITerm CLK] connect $leaf_net
touch $leaf_net
note "clock: leaf net [$leaf_net getName], driven by [plain_name [driver_of $leaf_net]], shared with [plain_name $leaf_register] [format %.2f [microns $leaf_length]] um away, only tree buffers up to [plain_name [clock_controller $leaf_net]]"

# Stitch it into the nearest clk_smp chain, after a flip-flop whose QN drives the next scan input
# directly, and take the scan enable of that flip-flop, which comes from the scan_en tree
set neighbour ""
dict for {index chain} $scan_chains {
  lassign $chain domain members
  if {$domain ne "clk_smp"} continue
  foreach inst $members position [lrange $members 1 end] {
    if {$position eq ""} continue
    set length [distance $inst $flop]
    if {$neighbour ne "" && $length >= [lindex $neighbour 1]} continue
    if {[pin_net $position SI] ne [pin_net $inst QN]} continue
    if {![from_scan_enable [pin_net $inst SE]]} continue
    set neighbour [list $inst $length $position $index [llength $members]]
  }
}
if {$neighbour eq ""} { error "no clk_smp chain to join" }
lassign $neighbour before before_length after chain_index chain_length
set chain_net [pin_net $before QN]
[$flop findITerm SI] connect $chain_net
touch $chain_net
[$flop findITerm SE] connect [pin_net $before SE]
touch [pin_net $before SE]
reconnect $after SI $inject_n
note "chain $chain_index: [plain_name $before] -> [plain_name $flop] -> [plain_name $after], [format %.2f [microns $before_length]] um from the spare, $chain_length to [expr {$chain_length + 1}] flip-flops"

# Address decode of 0x11: the low nibble from the two-bit decodes that 0x01 uses, and the high
# nibble from the address bits
set address_cells [lmap bit {0 1 2 3 4 5 6 7} {register u_config/address\[$bit\]}]
set low_n [gate low_n NAND2x1 [list [role {address[1:0]==1}] [role {address[3:2]==0}]] $address_cells \
  "address bits 3:0 not 0001"]
set high_a_n [gate high_a_n NAND2x1 [list [role {address[4]}] [role {!address[5]}]] $address_cells \
  "address bits 5:4 not 01"]
set high_b [gate high_b NOR2x1 [list [role {address[6]}] [role {address[7]}]] $address_cells \
  "address bits 7:6 at 00"]
set match_a [gate match_a NOR2x1 [list $low_n $high_a_n] $address_cells "address bits 5:0 at 01_0001"]
set match_n [gate match_n NAND2x1 [list $match_a $high_b] $address_cells "address is not 0x11"]

# Write strobe of 0x11 from the existing write_done, and its inverse
set write [gate write NOR2x1 [list [role write_done_n] $match_n] [list $value_low0 $control0] "write of 0x11"]
set write_n [gate write_n INVx1 [list $write] [list $value_low0 $flop] "write of 0x11 inverted"]

# Next state in the flip-flop's QN sense: value_low bit 0 on a write and the register otherwise,
# then forced low by the synchronous reset
set value_low_n [pin_net $value_low0 QN]
set held_n [gate held_n AO22x1 [list $write $value_low_n $write_n $inject_n] [list $value_low0 $flop] \
  "next value inverted, before the reset"]
set next [gate next NOR2x1 [list [role reset] $held_n] [list $flop] "next value with the synchronous reset"]
[$flop findITerm D] connect $next
touch $next

# Read-back and REVISION bit 0: answer bit 0 also rises at 0x0E, and at 0x11 with the bit set. The
# read multiplexer leaves bit 0 at 0 at both addresses.
set answer_old [pin_net $answer0 D]
set low_e [gate low_e NOR2x1 [list [role {address[1:0]!=2}] [role {address[3:2]!=3}]] $address_cells \
  "address bits 3:0 at 1110"]
set others_n [gate others_n AOI22x1 [list $low_e [role {address[7:4]==0}] $answer_old $answer_old] [list $answer0] \
  "neither address 0x0E nor the old answer bit 0"]
set readback_n [gate readback_n AO22x1 [list $match_n $match_n $inject_n $inject_n] [list $answer0] \
  "not a read of 0x11 with the bit set, an AO22 as OR2"]
set answer_new [gate answer_0 NAND2x1 [list $others_n $readback_n] [list $answer0] "answer bit 0"]
reconnect $answer0 D $answer_new

# Parity of sample A0 inverted while the bit is set: the inverter that drives the four SRAMs' bit 50
# takes the complement of port_parity[0] XOR the register from an AOI22
set parity_flop [register u_history/port_parity\[0\]]
set parity_n [pin_net $parity_flop QN]
set driver ""
foreach iterm [$parity_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} { set driver $inst }
}
if {$driver eq ""} { error "no inverter after u_history/port_parity\[0\]" }
set sram_net [pin_net $driver Y]
set sram_pins [lmap iterm [$sram_net getITerms] {expr {[[$iterm getInst] isBlock] ? "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" : [continue]}}]
if {[llength $sram_pins] != 4 || [llength [$sram_net getITerms]] != 5} {
  error "[plain_name $driver] drives [llength [$sram_net getITerms]] pins, not the four SRAMs' bit 50 alone"
}
set parity [gate parity_a0 INVx1 [list $parity_n] [list $parity_flop $driver] "port_parity\[0\]"]
set inject [gate inject INVx1 [list $inject_n] [list $parity_flop $driver] "PARITY_INJECT near the parity inverter"]
set stored_n [gate stored_a0_n AOI22x1 [list $parity $inject_n $parity_n $inject] [list $parity_flop $driver] \
  "stored parity of A0 inverted: NOT (port_parity\[0\] XOR PARITY_INJECT)"]
reconnect $driver A $stored_n
note "parity: [plain_name $driver] now takes [$stored_n getName], and drives [join $sram_pins {, }]"

# Count the spares used and the tie nets left
set kinds [dict create]
foreach entry $used {
  dict incr kinds [[[lindex $entry 0] getMaster] getName]
}
set clusters [lsort -unique [lmap entry $used {regsub {^spare_(\d+)_.*$} [[lindex $entry 0] getName] {\1}}]]
note "[llength $used] spare cells used in [llength $clusters] clusters: [join [lmap {name count} $kinds {string cat $count " " $name}] {, }]"
note "0 cells added, 0 removed, 0 moved, 0 resized; [llength $moved_pins] pins of existing cells moved"

# Write the spares used, for the scan and layout checks
set channel [open $reports/11_spares_used.txt w]
puts $channel "# Spare cells that carry the release 1.6 change: instance, cell, distance from the cells it joins in um, function"
foreach entry $used {
  lassign $entry inst function distance
  puts $channel [format "%-20s %-20s %6.2f %s" [$inst getName] [[$inst getMaster] getName] $distance $function]
}
close $channel

# Write the chains with the new register in the one it joined
set chains_in [open $::env(ECO_START_REPORTS)/6_scan_chains.txt]
set chains_out [open $reports/6_scan_chains.txt w]
set lengthened 0
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(chain )(\d+)( +\S+ +)(\d+)( flip-flops .*)$} $line -> head index middle count tail] && $index == $chain_index} {
    if {$count != $chain_length} { error "chain $index has $count flip-flops in the report and $chain_length in the layout" }
    set line "$head$index$middle[expr {$count + 1}]$tail"
    incr lengthened
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if {$lengthened != 1} { error "chain $chain_index is not in $::env(ECO_START_REPORTS)/6_scan_chains.txt" }

if {[info exists ::env(CHANGE_UNROUTED)] && $::env(CHANGE_UNROUTED)} {
  # Write the connections alone, for the early equivalence and frozen trial
  note "connections changed, nets left unrouted for the trial"
  write_def $results/11_change_unrouted.def
  close $report
  exit
}

# Route the changed nets alone, on the layers of the flow
global_route -end_incremental -congestion_report_file $reports/11_change_congestion.rpt
set wired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
note "[dict size $touched] nets routed again, $wired of them still wired before detailed routing"
detailed_route -output_drc $reports/11_change_drc.rpt -verbose 1
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
note "router violations $markers"
foreach pin $moved_pins {
  puts $report "moved $pin"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "net $name"
}
close $report
if {$markers > 0} { error "the router left $markers violations" }
save_stage 11_eco
