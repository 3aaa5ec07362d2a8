# Print one field of design.json, as words for make

package require json

lassign $argv path field
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

if {![dict exists $design $field]} exit
set value [dict get $design $field]
if {$field eq "defines" && $value ne "null"} {
  set words {}
  dict for {name definition} $value { lappend words $name=$definition }
  set value $words
}
if {$value ne "null"} { puts [join $value] }
