# Jobs of the equivalence checker
#
# rtl: the RTL against a netlist synthesized without inferred clock gates, registers free
# layout: that netlist against the placed one, register by register, clock gates read as enables

lassign $argv step
set libraries [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set top $::env(DESIGN_TOP)

if {$step eq "rtl"} {
  puts "input_paths:"
  puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
  puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
} else {
  puts "input_paths:"
  puts "  - \['in/ref.v'\]"
  puts "  - \['in/net.v'\]"
}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"

# Let an x of the RTL take any value, as the reference's findings ask, and read synthesis' hints
if {$step eq "rtl"} {
  puts "mode: replace"
  puts "golden_x: dont_care"
  puts "coarse_cells: true"
  puts "hints: \['in/hints'\]"
} else {
  puts "clock_gates: as_enables"
}

# Name every clock; with several, pulses and crossings are left to sign-off
puts "clock: \['clk_smp', 'clk_dec', 'scan_clk'\]"
puts "control_rule: off"

# Hold scan_en low, which takes the scan inputs and the scan_out gates out
puts "constants: {scan_en: 0}"

puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1800"
puts "report_json: 'report.json'"
