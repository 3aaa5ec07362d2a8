# Modes and corners

proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Open a stage's database for one mode at a time, at the slow and fast corner
proc open_corners {name} {
  read_corner_libraries
  read_db $::results/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Open a stage's database with a scene for each mode and corner, so that repairs see them all.
# Scan shift has hold paths of its own, and hold is worst at the fast corner. The macros have
# one view, read at both corners.
set scene_modes {}

proc open_scenes {name} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::results/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc add_mode {mode} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
  lappend ::scene_modes $mode
}

proc mode_sdc {mode} {
  set ::env([string toupper $mode]_SDC)
}

# Read the functional constraints with ideal clocks, ahead of the tree
proc read_ideal_constraints {} {
  if {"func" ni $::scene_modes} { add_mode func }
  set ::clock_tree_built 0
  read_sdc -mode func [mode_sdc func]
}

# Read every mode's constraints against the built tree, so that port budgets follow it
proc read_built_constraints {} {
  set ::clock_tree_built 1
  foreach mode {func shift capture} {
    if {$mode ni $::scene_modes} { add_mode $mode }
    read_sdc -mode $mode [mode_sdc $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc worst_slack {scenes delay} {
  set worst ""
  foreach path [find_timing_paths -scenes $scenes -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_scenes {label} {
  foreach mode $::scene_modes {
    foreach corner {slow fast} {
      puts [format "%s, %s %s: setup %.1f ps, hold %.1f ps" $label $mode $corner \
        [worst_slack ${mode}_$corner max] [worst_slack ${mode}_$corner min]]
    }
  }
}
