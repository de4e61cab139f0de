set run $::env(VIEWS_RUN)
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set slower $::env(VIEWS_SLOWER)
set insertion_limit 3.0
set skew_limit 0.6

source [file join [file dirname [info script]] .. .. flow load_corner.tcl]
load_corner $run $corner

# The ports' driving cell would be counted into every arc of the view, so the SDC is read without it.
# Only this corner is loaded, because with several the fast view gets the slow clock-to-output.
set ::clock_tree_built 1
rename set_driving_cell keep_driving_cell
proc set_driving_cell {args} {}
read_sdc [file join [file dirname [info script]] .. .. constraints efov_func.sdc]
rename set_driving_cell {}
rename keep_driving_cell set_driving_cell

set view $out/efov_$corner.lib
write_timing_model -library_name efov_$corner -cell_name efov $view

# {pin {min_clock_tree_path {rise ns fall ns} max_clock_tree_path {...}}} as written in a view
proc clock_tree_paths {file} {
  set fh [open $file r]
  set found {}
  set pin ""
  set type ""
  set edge ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set edge ""
    } elseif {[regexp {cell_(rise|fall)\s*\(} $line -> edge]} {
    } elseif {[string match *_clock_tree_path $type] && $edge ne ""
              && [regexp {values\s*\(\s*"([-+0-9.eE]+)"\s*\)} $line -> value]} {
      dict set found $pin $type $edge $value
      set edge ""
    }
  }
  close $fh
  return $found
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "liberty: $text"
}

set written [clock_tree_paths $view]
set slower_paths [expr {$slower eq "" ? {} : [clock_tree_paths $slower]}]

# the view's insertion against the registers' own arrivals, which it gives without derates
unset_timing_derate
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  if {$latest eq ""} {
    miss "$name reaches no register"
    continue
  }
  if {![dict exists $written $port min_clock_tree_path rise] || ![dict exists $written $port max_clock_tree_path rise]} {
    miss "pin $port has no clock tree path in $view"
    continue
  }
  set view_min [dict get $written $port min_clock_tree_path rise]
  set view_max [dict get $written $port max_clock_tree_path rise]
  lappend summary [format "%s %.3f to %.3f ns" $port $view_min $view_max]
  if {abs($view_min - $earliest) > 0.001 || abs($view_max - $latest) > 0.001} {
    miss [format "%s insertion %.3f to %.3f ns in the view, %.3f to %.3f ns at the registers" $port \
      $view_min $view_max $earliest $latest]
  }
  if {$view_min <= 0 || $view_max < $view_min || $view_max > $insertion_limit} {
    miss [format "%s insertion %.3f to %.3f ns is outside 0 to %.1f ns" $port $view_min $view_max $insertion_limit]
  }
  if {$view_max - $view_min > $skew_limit} {
    miss [format "%s spread %.3f ns is over %.1f ns" $port [expr {$view_max - $view_min}] $skew_limit]
  }
  if {$slower ne ""} {
    if {![dict exists $slower_paths $port max_clock_tree_path rise]} {
      miss "pin $port has no clock tree path in $slower"
    } elseif {$view_max >= [dict get $slower_paths $port max_clock_tree_path rise]} {
      miss [format "%s insertion %.3f ns is not below %.3f ns of %s" $port $view_max \
        [dict get $slower_paths $port max_clock_tree_path rise] [file tail $slower]]
    }
  }
}
puts "liberty: $corner [join $summary {, }]"

if {[llength $misses]} {
  puts "liberty: FAIL [llength $misses] faults in $view"
  exit 1
}
puts "liberty: PASS $view"
