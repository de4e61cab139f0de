# limits, ns
set register_limit 0.300
set macro_limit 0.500

set out $::env(FLOW_OUT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] tree_corner.tcl]
load_tree $out $corner $mode

set label "port_window: $corner $mode"
set misses {}

# Resets are bounded without clock latency and the test controls are held by case analysis, so
# neither kind of port makes a port path.
set quiet_ports {rst_n reg_rst_n scan_en test_mode}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $quiet_ports || $name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}

# a clock pin's arrival, midway between its early and late rise
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  return [expr {($early + $late) / 2}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}
proc macro {inst} {
  return [expr {[[$inst cell] name] in $::macro_masters}]
}

# mean over the registers of each clock, macros aside
set means {}
set clock_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_of [get_full_name [$pin instance]] [list $name $pin]
    if {[macro [$pin instance]]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      lappend misses "no arrival at [get_full_name $pin]"
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {!$count} {
    lappend misses "$name reaches no register"
    continue
  }
  dict set means $name [expr {$total / $count}]
  puts [format "%s %s mean arrival %.3f ns over %d registers" $label $name [dict get $means $name] $count]
}

# registers and macros at the far end of every timed path from an input or to an output
set ends {}
if {[llength $inputs]} {
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [[get_property $path endpoint] instance]] 1
  }
}
if {[llength $outputs]} {
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 100000] {
    dict set ends [get_full_name [[get_property $path startpoint] instance]] 1
  }
}

set worst {0.0 none}
set over {}
set counted 0
foreach name [dict keys $ends] {
  if {![dict exists $clock_of $name]} continue
  lassign [dict get $clock_of $name] clock pin
  if {![dict exists $means $clock]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    lappend misses "no arrival at [get_full_name $pin]"
    continue
  }
  incr counted
  set offset [expr {$time - [dict get $means $clock]}]
  set limit [expr {[macro [$pin instance]] ? $macro_limit : $register_limit}]
  if {abs($offset) > abs([lindex $worst 0])} { set worst [list $offset [get_full_name $pin]] }
  if {abs($offset) > $limit} { lappend over [list $offset [get_full_name $pin] $limit] }
}
if {!$counted} { lappend misses "no register on a port path" }
puts [format "%s %d port registers, widest %+.3f ns from the mean at %s, %d outside the window" $label $counted {*}$worst [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $over {concat [expr {abs([lindex $entry 0])}] $entry}]] 0 9] {
  puts [format "%s   %+.3f ns %s (limit %.3f)" $label {*}[lrange $entry 1 end]]
}
if {[llength $over]} { lappend misses "[llength $over] port registers outside the window" }

if {[llength $misses]} {
  puts "$label FAIL [join $misses {, }]"
  exit 1
}
puts "$label PASS"
