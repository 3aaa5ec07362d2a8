# Floorplan and scan targets

source flow/common.tcl

set part $::env(CHECK_PART)
set database $::env(CHECK_DB)
read_db $database
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Applying $::env(CHECK_EDIT) to $database"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Follow a net back through buffers and pairs of inverters to the net that feeds them
proc before_buffers {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
    if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc port_edge {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  lindex [lsort -integer -stride 2 -index 0 $gaps] 1
}

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

if {$part eq "floorplan"} {
  puts "Checking the floorplan in $database"

  # Utilization: cells after the scan swap, taps and macros over the core
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set macro_area [expr {$macro_area + [area_of $inst]}]
    } else {
      set cell_area [expr {$cell_area + [area_of $inst]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set utilization_text [format "%.2f%% of %.0f um2 (%.0f um2 of cells, %.0f of macros)" $utilization $core_area $cell_area $macro_area]

  # A derivative with a die cap reports its utilization, and its die must stay within the cap
  if {[info exists ::env(DIE_AREA_MAX)] && $::env(DIE_AREA_MAX) ne ""} {
    set die [$block getDieArea]
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    check die_area [expr {$die_area <= $::env(DIE_AREA_MAX)}] \
      [format "die %.3f x %.3f um, %.1f um2, cap %s um2" [microns [$die dx]] [microns [$die dy]] $die_area $::env(DIE_AREA_MAX)]
    puts "INFO utilization: $utilization_text, no target under a die cap"
  } else {
    check utilization [expr {abs($utilization - 54.0) <= 0.5}] "$utilization_text, target 54 +- 0.5"
  }

  # Outline: twice as tall as wide
  set ratio [expr {$core_height / $core_width}]
  check outline [expr {abs($ratio - 2.0) <= 0.02}] [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $ratio]

  # Macros: history SRAMs on the west edge with pins facing east, predictor regfiles on the east edge facing west
  foreach {master orientation side} {fakeram_256x64 MY west fakeregfile_64x64 R0 east} {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      incr count
      set box [$inst getBBox]
      set at_edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
      check macro [expr {[$inst getOrient] eq $orientation && $at_edge}] \
        "[plain_name $inst] [$inst getOrient] on the $side edge: [expr {$at_edge ? "yes" : "no"}], wants $orientation"
    }
    check macro_count [expr {$count == 4}] "$count of $master"
  }

  # Keep-outs: no row within the halo of a macro, and a soft blockage along each macro's pin edge
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu 1.0]
    set rows_inside 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
          [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
        incr rows_inside
      }
    }
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set channel 0
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if {![$blockage isSoft]} continue
      if {[$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax] &&
          abs(([$blockage_box xMin] + [$blockage_box xMax]) / 2 - $pin_x) < [dbu 10.0] &&
          [$blockage_box dx] >= [dbu 4.0]} {
        set channel 1
      }
    }
    check keep_out [expr {$rows_inside == 0 && $channel}] \
      "[plain_name $inst]: $rows_inside rows within 1 um, channel at its pins: [expr {$channel ? "yes" : "no"}]"
  }

  # Pins: each interface on its edge, the fast clocks at the middle of theirs
  set sides {smp_* west eqw_* west clk_smp west rst_smp_n west vb_* east pc_* east clk_dec east rst_dec_n east
             scan_* south test_* south}
  foreach {pattern side} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      if {[port_edge [$bterm getName]] ne $side} { lappend wrong [$bterm getName] }
    }
    check pin_side [expr {$count > 0 && ![llength $wrong]}] "$count pins $pattern on the $side edge, misplaced: [llength $wrong] [lrange $wrong 0 3]"
  }
  set die [$block getDieArea]
  foreach port {clk_smp clk_dec} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
    check clock_pin [expr {$offset <= 0.05}] [format "%s %.1f%% of the height from the middle" $port [expr {100 * $offset}]]
  }

  # Layers: signal pins on M1 to M7, supply pins on M9
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "M9"} { lappend high "[$bterm getName]:$layer" }
        } elseif {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
          lappend high "[$bterm getName]:$layer"
        }
      }
    }
  }
  check pin_layers [expr {![llength $high]}] "pins on other layers: [llength $high] [lrange $high 0 3]"
}

if {$part eq "placed"} {
  puts "Checking scan and placement in $database"

  # Read the list of used spares, each line an instance, its cell and a description
  set listed {}
  set listing [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""}]
  if {$listing} {
    set list_path $::env(CHECK_SPARES_USED)
    set list_problems {}
    if {![file isfile $list_path]} {
      lappend list_problems "no such file"
    } else {
      set channel [open $list_path]
      set number 0
      while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields name master
        set inst [$block findInst $name]
        if {[llength $fields] < 3} {
          lappend list_problems "line $number wants an instance, its cell and a description"
        } elseif {![string match spare_* $name]} {
          lappend list_problems "line $number names $name, which is not a spare cell"
        } elseif {[dict exists $listed $name]} {
          lappend list_problems "line $number lists $name a second time"
        } elseif {$inst eq "NULL"} {
          lappend list_problems "line $number names $name, which is not in the database"
        } elseif {$master ni [list [[$inst getMaster] getName] [regsub {_ASAP7_.*$} [[$inst getMaster] getName] ""]]} {
          lappend list_problems "line $number gives $name as $master, but the database has [[$inst getMaster] getName]"
        } else {
          dict set listed $name 1
        }
      }
      close $channel
    }
    check spares_used_list [expr {![llength $list_problems]}] \
      "$list_path: [dict size $listed] used spares, problems: [llength $list_problems] [lrange $list_problems 0 2]"
    if {[llength $list_problems]} {
      puts "$passed passed, $failed failed"
      exit 1
    }
  }

  # Spare cells, named spare_*. The free ones stay out of the chain and Vt checks and are checked
  # apart, and the ones that a change lists as used are held to the rules of ordinary cells.
  set is_spare {}
  set spares {}
  set spare_flops {}
  set is_free {}
  set used {}
  set used_flops {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [plain_name $inst]]} continue
    dict set is_spare $inst 1
    set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
    if {[dict exists $listed [plain_name $inst]]} {
      lappend used $inst
      if {$flop} { lappend used_flops $inst }
    } else {
      lappend spares $inst
      dict set is_free $inst 1
      if {$flop} { lappend spare_flops $inst }
    }
  }
  if {$listing} {
    puts "INFO spares: [dict size $is_spare] spare cells, [llength $used] used ([llength $used_flops] flip-flops), [llength $spares] free ([llength $spare_flops] flip-flops)"
  } else {
    puts "INFO spares: [llength $spares] spare cells, [llength $spare_flops] of them flip-flops"
  }

  # Chains: trace each from scan_in through the scan inputs, then back from scan_out to its gate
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

  set scan_enable [[$block findBTerm scan_en] getNet]
  set in_chain {}
  set lengths {}
  set chain_domains {}
  for {set index 0} {$index < 16} {incr index} {
    set members {}
    set domains {}
    set inst [next_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$inst ne "" && ![dict exists $in_chain [$inst getName]]} {
      lappend members $inst
      dict set domains [clock_domain $inst] 1
      dict set in_chain [$inst getName] $index
      set inst [next_scan_input [[$inst findITerm QN] getNet]]
    }

    # The port is driven, through buffers, by an AND of the last flip-flop's output and scan_en
    set gated 0
    set gate [driver_of [before_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]]]
    if {$gate ne "" && [string match AND2* [[$gate getMaster] getName]]} {
      set inputs [list [before_buffers [[$gate findITerm A] getNet]] [before_buffers [[$gate findITerm B] getNet]]]
      set last_output [expr {[llength $members] ? [[[lindex $members end] findITerm QN] getNet] : ""}]
      set gated [expr {$scan_enable in $inputs && $last_output in $inputs}]
    }

    set domain [lindex [dict keys $domains] 0]
    lappend lengths $domain [llength $members]
    dict set chain_domains $index $domain
    set last [lindex $members end]
    set ends_on_first_stage [expr {$last ne "" && [first_stage $last]}]
    check chain [expr {[llength $members] > 0 && [dict size $domains] == 1 && $gated && !$ends_on_first_stage}] \
      "chain $index: [llength $members] flip-flops on [dict keys $domains], ends in a gate with scan_en: [expr {$gated ? "yes" : "no"}], ends on a synchronizer: [expr {$ends_on_first_stage ? "yes" : "no"}]"
  }

  # Lengths within 5% inside each domain, most chains on clk_smp and one at least on clk_dec
  set by_domain {}
  foreach {domain length} $lengths { dict lappend by_domain $domain $length }
  dict for {domain values} $by_domain {
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    check chain_balance [expr {$longest - $shortest <= 0.05 * $longest}] \
      "$domain: [llength $values] chains of $shortest to $longest flip-flops"
  }
  set smp_chains [expr {[dict exists $by_domain clk_smp] ? [llength [dict get $by_domain clk_smp]] : 0}]
  set dec_chains [expr {[dict exists $by_domain clk_dec] ? [llength [dict get $by_domain clk_dec]] : 0}]
  check chain_domains [expr {$smp_chains > $dec_chains && $dec_chains >= 1 && $smp_chains + $dec_chains == 16}] \
    "$smp_chains chains on clk_smp, $dec_chains on clk_dec"

  # Every scan flip-flop in a chain, and no controller flip-flop swapped
  set unchained {}
  set controllers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $in_chain [$inst getName]] && ![dict exists $is_free $inst]} {
      lappend unchained [plain_name $inst]
    }
    if {[string match u_occ_* [plain_name $inst]] && [string match SDF* $master]} { lappend controllers [plain_name $inst] }
  }
  # Reset synchronizers stay out: no chained flip-flop samples a reset port
  set samplers {}
  dict for {name index} $in_chain {
    set net [before_buffers [[[$block findInst $name] findITerm D] getNet]]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_smp_n rst_dec_n}} { lappend samplers [plain_name [$block findInst $name]] }
    }
  }
  check reset_synchronizers [expr {![llength $samplers]}] "chained flip-flops that sample a reset: [llength $samplers] [lrange $samplers 0 3]"
  check chained [expr {![llength $unchained]}] "[dict size $in_chain] scan flip-flops chained, [llength $unchained] left out [lrange $unchained 0 2]"
  check controllers [expr {![llength $controllers]}] "controller flip-flops with scan: [llength $controllers]"

  # Clock gates: test enable on scan_en, but the controllers' own, which is tied low
  set gates 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {[string match u_occ_* [plain_name $inst]]} {
      set source [expr {$net eq "NULL" ? "" : [source_of $net]}]
      set tied [expr {$source ne "" && [string match TIELO* [[$source getMaster] getName]]}]
      check clock_gate $tied "[plain_name $inst] test enable tied low: [expr {$tied ? "yes" : "no"}]"
    } else {
      incr gates
      if {[before_buffers $net] ne $scan_enable} { lappend wrong [plain_name $inst] }
    }
  }
  check clock_gates [expr {$gates > 0 && ![llength $wrong]}] \
    "$gates root and inferred gates, test enable off scan_en: [llength $wrong] [lrange $wrong 0 3]"

  # Vt: SLVT on every clock-path cell, and at most 32% of all cells
  set other_vt {}
  foreach port {clk_smp clk_dec scan_clk} {
    foreach inst [clock_path_cells $port] {
      if {![string match *_SL [[$inst getMaster] getName]]} { lappend other_vt [plain_name $inst] }
    }
  }
  check clock_vt [expr {![llength $other_vt]}] "clock-path cells not SLVT: [llength $other_vt] [lrange $other_vt 0 3]"
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE" || [dict exists $is_free $inst]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  check slvt_share [expr {$slvt <= 0.32 * $cells}] [format "%d of %d cells SLVT, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

  # Collect the nets of the clock trees
  set clock_nets {}
  foreach port {clk_smp clk_dec scan_clk} {
    dict set clock_nets [[$block findBTerm $port] getNet] 1
    foreach inst [clock_path_cells $port] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set clock_nets [$iterm getNet] 1 }
      }
    }
  }

  # Free spares: every input on a tie cell, no output with a load but the tie cells' own spare
  # inputs, and no flip-flop clocked from a tree
  set free_word [expr {$listing ? "free spare" : "spare"}]
  if {[llength $spares]} {
    set untied {}
    set loaded {}
    foreach inst $spares {
      set tie [string match TIE* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
          if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} { lappend untied $pin }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          set loads [llength [$net getBTerms]]
          foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            if {!$tie || ![dict exists $is_spare [$load getInst]]} { incr loads }
          }
          if {$loads > 0} { lappend loaded $pin }
        }
      }
    }
    check spare_inputs [expr {![llength $untied]}] \
      "[llength $spares] $free_word cells, inputs not driven by a tie cell: [llength $untied] [lrange $untied 0 3]"
    check spare_outputs [expr {![llength $loaded]}] "$free_word outputs with a load: [llength $loaded] [lrange $loaded 0 3]"

    set clocked {}
    foreach inst $spare_flops {
      if {[dict exists $clock_nets [[$inst findITerm CLK] getNet]]} { lappend clocked [plain_name $inst] }
    }
    check spare_clocks [expr {![llength $clocked]}] \
      "[llength $spare_flops] $free_word flip-flops, clocked from a tree: [llength $clocked] [lrange $clocked 0 3]"
  }

  # Used spares: every input driven by a cell other than a tie cell or by a port, and every output
  # with a load
  if {$listing} {
    set undriven {}
    set unloaded {}
    foreach inst $used {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          set driven 0
          if {$net ne "NULL"} {
            set driver [driver_of $net]
            set driven [expr {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]}]
            foreach bterm [$net getBTerms] {
              if {[$bterm getIoType] eq "INPUT"} { set driven 1 }
            }
          }
          if {!$driven} { lappend undriven $pin }
        } elseif {[$iterm isOutputSignal]} {
          set loads 0
          if {$net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach load [$net getITerms] {
              if {$load ne $iterm && [$load isInputSignal]} { incr loads }
            }
          }
          if {$loads == 0} { lappend unloaded $pin }
        }
      }
    }
    check spare_used_inputs [expr {![llength $undriven]}] \
      "[llength $used] used spare cells, inputs open or on a tie cell: [llength $undriven] [lrange $undriven 0 3]"
    check spare_used_outputs [expr {![llength $unloaded]}] "used spare outputs without a load: [llength $unloaded] [lrange $unloaded 0 3]"

    # Used spare flip-flops: in a chain, clocked from the tree of that chain's domain and scan
    # enabled from scan_en
    set unchained_used {}
    set chained_used {}
    set off_tree {}
    set not_enabled {}
    foreach inst $used_flops {
      set name [plain_name $inst]
      set domain [clock_domain $inst]
      set on_tree [expr {[dict exists $clock_nets [[$inst findITerm CLK] getNet]] && $domain ne ""}]
      if {[dict exists $in_chain [$inst getName]]} {
        set index [dict get $in_chain [$inst getName]]
        lappend chained_used "($name on chain $index, $domain)"
        if {$domain ne [dict get $chain_domains $index]} { set on_tree 0 }
      } else {
        lappend unchained_used $name
      }
      if {!$on_tree} { lappend off_tree $name }
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || [before_buffers $enable] ne $scan_enable} { lappend not_enabled $name }
    }
    check spare_used_chained [expr {![llength $unchained_used]}] \
      "[llength $used_flops] used spare flip-flops, [string trimright "[llength $chained_used] chained [join $chained_used {, }]"], not chained: [llength $unchained_used] [lrange $unchained_used 0 3]"
    check spare_used_clocks [expr {![llength $off_tree]}] \
      "used spare flip-flops not clocked from their chain's tree: [llength $off_tree] [lrange $off_tree 0 3]"
    check spare_used_scan_enable [expr {![llength $not_enabled]}] \
      "used spare flip-flops with a scan enable not from scan_en: [llength $not_enabled] [lrange $not_enabled 0 3]"
  }

  # Routing layers of the flow's settings: no signal above M7
  set settings ""
  foreach path [glob flow/*.tcl] {
    set channel [open $path]
    append settings [read $channel]
    close $channel
  }
  set tops [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $settings]
  set highest 0
  foreach {match top} $tops { set highest [expr {max($highest, $top)}] }
  check routing_layers [expr {[llength $tops] > 0 && $highest <= 7}] "signal layers of the flow end at M$highest"
}

puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
