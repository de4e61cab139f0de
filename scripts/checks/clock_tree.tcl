# limits, ns
set insertion_limit 3.0
set skew_limit 0.6
set slew_limit 0.4

set out $::env(FLOW_OUT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] .. .. flow load_corner.tcl]
load_corner $out $corner
set ::clock_tree_built 1
read_sdc constraints/efov_$mode.sdc

set label "clock_tree: $corner $mode"
set misses {}

# insertion delay and skew over the register and macro clock pins of each clock, at their rising edge
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend misses "$name is not propagated"
    continue
  }
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    lappend misses "$name reaches no register"
    continue
  }
  set earliest {}
  set latest {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend misses "no arrival at [get_full_name $pin]"
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  if {$latest eq ""} continue
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s %s %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (latest %s, earliest %s)" $label $name \
    [llength $sinks] [lindex $earliest 0] [lindex $latest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
  if {[lindex $latest 0] > $insertion_limit} {
    lappend misses [format "%s insertion %.3f ns over %.1f" $name [lindex $latest 0] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.3f ns over %.1f" $name $skew $skew_limit]
  }
}

# slew at every pin of the trees, the clock ports included
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend pins $pin }
}
foreach clock [all_clocks] {
  lappend pins {*}[get_property $clock sources]
}
set worst {0 none}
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
puts [format "%s %d tree pins, worst slew %.3f ns at %s, %d over %.1f ns" $label [llength $pins] {*}$worst [llength $over] $slew_limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "%s   %.3f ns %s" $label {*}$entry]
}
if {[llength $over]} {
  lappend misses "[llength $over] tree pins over $slew_limit ns"
}

if {[llength $misses]} {
  puts "$label FAIL [join $misses {, }]"
  exit 1
}
puts "$label PASS"
