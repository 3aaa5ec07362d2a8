# Scan stitch

source flow/common.tcl
open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set scan_enable [[$block findBTerm scan_en] getNet]

# Sort the scan flip-flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} { error "no clock controller drives the clock of [$inst getName]" }
  dict lappend flops $domain $inst
}

# Share the chains out by flip-flop count, at least one to each domain
set total 0
dict for {domain members} $flops { incr total [llength $members] }
set dec_chains [expr {max(1, round($chain_count * [llength [dict get $flops clk_dec]] / double($total)))}]
set chains_of [dict create clk_smp [expr {$chain_count - $dec_chains}] clk_dec $dec_chains]

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[x_of $a] - [x_of $b]} }
proc by_y {a b} { expr {[y_of $a] - [y_of $b]} }

# Cut each domain into strips of equal count from west to east. Each chain runs north up the west
# half of its strip and back south down the east half, so it starts and ends at the south edge.
set chains {}
dict for {domain members} $flops {
  set members [lsort -command by_x $members]
  set count [dict get $chains_of $domain]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $members] / $count}]
    set last [expr {($index + 1) * [llength $members] / $count - 1}]
    set strip [lrange $members $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -command by_y [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -decreasing -command by_y [lrange $strip $middle end]]
    set chain [concat $up $down]

    # Move a synchronizer's first stage off the end of the chain
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [first_stage [lindex $chain $end]]} { incr end -1 }
    if {$end == 0} { error "chain $index of $domain holds only synchronizer first stages" }
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]

    set centre 0.0
    foreach inst $chain { set centre [expr {$centre + [x_of $inst]}] }
    lappend chains [list [expr {$centre / [llength $chain]}] $domain $chain]
  }
}

# Pair the chains with the scan ports, both from west to east
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list [port_x "scan_in\[$index\]"] $index]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -real -index 0 $chains]

# Place a new cell at a port
proc place_at_port {inst name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set report [open $reports/6_scan_chains.txt w]
foreach port $ports chain $chains {
  lassign $port x index
  lassign $chain centre domain members
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  # Buffer scan_in into the first flip-flop
  set input_net [[$block findBTerm $scan_in] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  place_at_port $buffer $scan_in
  set previous $buffered

  # Chain each flip-flop's scan input to the inverted output of the one before
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # Gate the last output with scan_en, so that scan_out is low outside shifting
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  place_at_port $gate $scan_out

  # Drive the port from the gate, in place of the constant that the RTL gives it
  set port_net [[$block findBTerm $scan_out] getNet]
  set driver [driver_of $port_net]
  set constant [source_of $port_net]
  if {$constant eq "" || ![string match TIE* [[$constant getMaster] getName]]} {
    error "$scan_out is not tied low in the RTL"
  }
  if {$driver ne $constant} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $gated
  } else {
    [$constant findITerm L] disconnect
    [$gate findITerm Y] disconnect
    odb::dbNet_destroy $gated
    [$gate findITerm Y] connect $port_net
    set tie_net ""
  }
  if {$tie_net ne "" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $constant
    odb::dbNet_destroy $tie_net
  }

  set line [format "%-12s %-8s %5d flip-flops  %s ... %s" "chain $index" $domain [llength $members] \
    [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
  puts $line
  puts $report $line
}
close $report

global_connect
save_stage 6_scan_stitch
