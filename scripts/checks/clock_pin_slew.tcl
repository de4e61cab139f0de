# limit, ns
set slew_limit 0.150

set out $::env(FLOW_OUT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] tree_corner.tcl]
load_tree $out $corner $mode

set label "clock_pin_slew: $corner $mode"
set misses {}

set pins [clock_sinks]
if {![llength $pins]} { lappend misses "no register clock pin" }
set worst {0.0 none}
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend misses "no slew at [get_full_name $pin]"
    continue
  }
  if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  if {$slew > $slew_limit} { lappend over [list $slew [get_full_name $pin]] }
}
puts [format "%s %d register clock pins, worst slew %.3f ns at %s, %d over %.3f ns" $label [llength $pins] {*}$worst [llength $over] $slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "%s   %.3f ns %s" $label {*}$entry]
}
if {[llength $over]} { lappend misses "[llength $over] register clock pins over $slew_limit ns" }

if {[llength $misses]} {
  puts "$label FAIL [join $misses {, }]"
  exit 1
}
puts "$label PASS"
