# CHECK_MODE is func, shift or flow; CHECK_DB and CHECK_SDC may name another database or SDC
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(CHECK_MODE)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/global.odb"}]
source $platform/setRC.tcl

# a name in the constraints that matches nothing is an error, pattern by pattern
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  set origin [namespace origin $command]
  rename $origin ${origin}_unchecked
  proc $origin {args} "
    set patterns {}
    set flagged 0
    foreach word \$args { if {\[string match -* \$word\]} { set flagged 1 } else { lappend patterns \$word } }
    if {!\$flagged} {
      foreach pattern \[concat {*}\$patterns\] {
        if {!\[llength \[${origin}_unchecked -quiet \$pattern\]\]} { error \"$command \$pattern matches nothing\" }
      }
    }
    return \[${origin}_unchecked {*}\$args\]
  "
  catch {rename ::$command {}}
  namespace eval :: [list namespace import -force $origin]
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join $flow_dir .. constraints efov_$mode.sdc]}]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}

# unconstrained endpoints, unclocked registers, missing port delays, loops
set report [file join $out check_setup_$mode.[pid].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  -no_input_delay -no_output_delay > $report
set fh [open $report r]
set found [string trim [read $fh]]
close $fh
file delete $report

if {$found ne ""} {
  fail "check_setup in $mode:\n$found"
}

# The flow's constraints cut every path from test_mode. That removes nothing that a mode times only
# while each mode holds it constant, so no timed path may start at it here.
if {$mode ne "flow"} {
  set from_test [find_timing_paths -from [get_ports test_mode] -path_delay min_max -group_path_count 1]
  if {[llength $from_test]} {
    fail "$mode times [llength $from_test] path groups from test_mode, which the flow leaves untimed"
  }
}

if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  # macros: fixed, inside the core, on the grid, upright or mirrored about x, apart
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail "$name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} { fail "$name overlaps $other_name" }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 10} { fail "[llength $boxes] macros, not ten" }

  # supplies: every supply pin on VDD or VSS, and both grids whole and reaching every macro
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr open_pins
        if {$open_pins <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
      }
    }
  }
  if {$open_pins > 5} { fail "[expr {$open_pins - 5}] more supply pins are not on their net" }
  # cells are not legalized yet, so only the grid is traced here; the grid stage traced the macros
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net grid: $message" }
  }
}

if {$failures} {
  puts "ci_checks $mode: $failures failures"
  exit 1
}
puts "ci_checks $mode: PASS"
