# Deliberate fault for the layout check: the D input of the first free spare flip-flop by name
# moved from its tie cell onto the scan_en net. Spares in the CHECK_SPARES_USED list are skipped.

set block [ord::get_db_block]

# Read the used spares, if a list is given
set used {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  set channel [open $::env(CHECK_SPARES_USED)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { dict set used $name 1 }
  }
  close $channel
}

# Find the first free spare flip-flop by name
set spare ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] &&
      ![dict exists $used [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} { error "no free spare flip-flop in the database" }

# Move its D input. Its tie net is dont_touch, which would refuse the change, so that mark is
# cleared first.
set data [$spare findITerm D]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "Moving [$spare getName]/D from [[$data getNet] getName] to [$scan_enable getName]"
[$data getNet] setDoNotTouch 0
$data disconnect
$data connect $scan_enable
