# Shared steps of the read-back

set top $::env(DESIGN_TOP)
set views $::env(VIEW_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
file mkdir $out

# Port constraints of the hand-off SDC, with every port delay counted from the clock's edge at its
# pin, where a model's arcs count from. The hand-off file counts from a register inside the block.
# The block's own session keeps what names its inside, and the wrapper, which sees none of it,
# drops that. Both drop the drivers, as the models were written without them, and the bounds
# on paths from ports, which no Liberty model carries: those ports are then timed as plain clocked
# inputs where they have a delay, and the bounds are listed. A false path is kept, since the
# model leaves out its arcs. A command not known here stops the read-back.
set clock_period {}
set clock_uncertainty {}
set port_delay {}
set port_exceptions {}

proc port_constraints {sdc inside written} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)} $line -> command]} { error "$sdc: no command in '$line'" }
    set names_inside [regexp {get_(pins|cells|nets|lib_cells)} $line]
    set names_ports [regexp {get_ports} $line]
    switch -- $command {
      current_design {
        set keep $inside
      }
      set_timing_derate {
        set keep [expr {$inside || !$names_inside}]
      }
      create_clock {
        if {![regexp {\-name (\S+) -period ([0-9.]+)} $line -> clock period]} { error "$sdc: unparsed clock in '$line'" }
        dict set ::clock_period $clock $period
        set keep 1
      }
      set_clock_uncertainty {
        if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value clock]} {
          error "$sdc: unparsed uncertainty in '$line'"
        }
        dict set ::clock_uncertainty $clock $side $value
        set keep 1
      }
      set_input_delay - set_output_delay {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
        if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -rise| -fall)?( -min| -max)? -add_delay \[get_ports \{(\S+)\}\]$} \
               $line -> direction value clock edge side port] || $edge ne ""} {
          error "$sdc: unparsed port delay in '$line'"
        }
        set sides [expr {$side eq "" ? {min max} : [string range $side 2 end]}]
        foreach side $sides { dict set ::port_delay $port $side [list $clock $value] }
        set keep 1
      }
      set_max_delay - set_min_delay - set_multicycle_path {
        if {$names_ports} {
          regsub {\s+\[list\s+} $line { [list } line
          lappend ::port_exceptions [regsub -all {\s+} $line " "]
        }
        set keep [expr {!$names_ports && ($inside || !$names_inside)}]
      }
      set_false_path - create_generated_clock - set_clock_groups - set_sense - set_disable_timing - set_case_analysis - \
      set_propagated_clock - set_load {
        set keep [expr {$inside || !$names_inside}]
      }
      set_driving_cell {
        set keep 0
      }
      default {
        error "$sdc: unknown command $command in '$line'"
      }
    }
    if {$keep} { lappend kept $line } else { incr dropped }
  }
  set file [open $written w]
  puts $file [join $kept "\n"]
  close $file
  puts "Read [llength $kept] commands of $sdc into $written, dropped $dropped"
  read_sdc $written
}

# The design's data ports by group (a bus or a single port), without the clock sources and supplies
proc port_groups {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $sources || $direction ni {input output}} continue
    regsub {\[[0-9]+\]$} $name "" group
    dict set groups $group direction $direction
    dict lappend groups $group ports $port
  }
  return $groups
}

# The worst path of a group of ports in each check: setup and hold from inputs, late and early
# clock-to-output at outputs. Each figure is {slack port clocks}, where clocks names the launching
# and the capturing clock, or empty where nothing is timed.
proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

proc port_figures {} {
  set figures {}
  dict for {group ports} [port_groups] {
    if {[dict get $ports direction] eq "input"} {
      set checks {setup max -from startpoint hold min -from startpoint}
    } else {
      set checks {late max -to endpoint early min -to endpoint}
    }
    foreach {check delay side end} $checks {
      set worst {}
      foreach path [find_timing_paths $side [dict get $ports ports] -path_delay $delay -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        set clocks [expr {$launch eq $capture ? $launch : "$launch>$capture"}]
        set worst [list $slack [get_full_name [get_property $path $end]] $clocks]
      }
      dict set figures $group $check $worst
    }
  }
  return $figures
}

# Earliest and latest rising arrival of each clock at its sinks, from the latency report
proc clock_insertion {args} {
  set insertion {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clock $name -digits 3 {*}$args]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
        dict set insertion $name [list $earliest $latest]
        break
      }
    }
  }
  return $insertion
}
