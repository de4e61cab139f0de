# limits, ns
set insertion_limit 3.0
set skew_limit 0.6
set slew_limit 0.4
set fanout_limit 8

set out $::env(FLOW_OUT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] tree_corner.tcl]
load_tree $out $corner $mode

set label "clock_tree: $corner $mode"
set misses {}

# insertion delay and skew over the register and macro clock pins of each clock, at their rising edge
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend misses "$name is not propagated"
    continue
  }
  set sinks [clock_sinks $clock]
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

# structure: a clock gate drives one buffer and nothing else, that buffer drives no register, and no
# tree net has more than eight loads
set block [ord::get_db_block]
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}
# a register clock pin or a macro clock pin, which ends the tree
set clock_sink {}
proc clock_sink {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::clock_sink $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set ::clock_sink $key [expr {$lib_pin ne "" && ([get_property $lib_pin is_register_clock]
                                      || ([[[$iterm getInst] getMaster] isBlock] && [get_property $lib_pin is_clock]))}]
  }
  return [dict get $::clock_sink $key]
}
proc clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

set queue {}
foreach port {clk reg_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen {}
set gates {}
set crowded {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks [loads $net]

  # antenna diodes are no fanout, as at the sign-off's electrical check
  set driven 0
  foreach iterm $sinks {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr driven }
  }
  if {$driven > $fanout_limit} { lappend crowded "[$net getName] ($driven)" }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[clock_sink $iterm]} continue
    if {[clock_gate $inst]} { lappend gates $inst }
    lappend queue {*}[output_nets $inst]
  }
}
set misplaced {}
foreach gate $gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [expr {$gated eq "NULL" ? {} : [loads $gated]}]
  set buffer [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || [clock_gate $buffer] || [[$buffer getMaster] isSequential] || [llength [output_nets $buffer]] != 1} {
    lappend misplaced "$name drives [llength $sinks] loads, not one buffer"
    continue
  }
  set registers 0
  foreach iterm [loads [lindex [output_nets $buffer] 0]] {
    if {[clock_sink $iterm]} { incr registers }
  }
  if {$registers} { lappend misplaced "$name drives $registers register clock pins through its buffer [$buffer getName]" }
}
puts [format "%s %d clock gates, %d clock nets, %d gates not one level above a leaf buffer, %d nets over %d loads" \
  $label [llength $gates] [dict size $seen] [llength $misplaced] [llength $crowded] $fanout_limit]
foreach entry [lrange $misplaced 0 9] {
  puts "$label   $entry"
}
foreach entry [lrange $crowded 0 9] {
  puts "$label   $entry"
}
if {[llength $misplaced]} { lappend misses "[llength $misplaced] clock gates misplaced" }
if {[llength $crowded]} { lappend misses "[llength $crowded] clock nets over $fanout_limit loads" }

if {[llength $misses]} {
  puts "$label FAIL [join $misses {, }]"
  exit 1
}
puts "$label PASS"
