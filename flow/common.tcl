# Shared steps of the layout stages

set results $::env(RESULTS)
set reports $::env(REPORTS)

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Open a stage's database with the slow libraries and, unless cells are to be replaced, the
# functional constraints
proc open_stage {name {constraints 1}} {
  read_libraries
  read_db $::results/$name.odb
  if {$constraints} { read_sdc $::env(FUNC_SDC) }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::results/$name.odb
}

# An instance's name without the escapes that the database keeps from the netlist
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The scan twin of a flip-flop that joins the chains, or nothing. The clock controllers' own
# flip-flops and the reset synchronizers stay out, and flip-flops with an asynchronous reset have
# no twin.
set scan_excluded {u_occ_smp/* u_occ_dec/* u_reset/u_*_own/* u_reset/u_*_in_*/*}

proc scan_twin {inst} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [plain_name $inst]]} { return "" }
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} { return "" }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Stop on a supply pin that is on no supply net, or a supply net that is cut
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        puts "Supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on a supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} { error "$unconnected supply pins are not on supply nets" }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Follow a net back through buffers, inverters and clock gates to the cell that drives it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} { return "" }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# Name a flip-flop's domain by the fast clock port that its clock comes from, back through the
# clock controller's gate and multiplexer
proc clock_domain {inst} {
  set nets [list [[$inst findITerm CLK] getNet]]
  set seen {}
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk_smp clk_dec}} { lappend found [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend nets [$iterm getNet]
    }
  }
  if {[llength [lsort -unique $found]] != 1} { return "" }
  lindex $found 0
}

# A synchronizer's first stage takes its data straight from a register of the other domain
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set source [source_of $net]
  if {$source eq "" || ![regexp {^(DFF|SDF)} [[$source getMaster] getName]]} { return 0 }
  expr {[clock_domain $source] ne [clock_domain $inst]}
}

# Trace each clock from its port to the clock pins of registers and macros
proc clock_path_cells {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  dict values $found
}
