# Routing of the nets whose pins ECO 2 changed, in a scratch session read from the mapped database's
# DEF (a session read from the .odb crashed with the nets held). Every net that the session does not
# route is held as special wiring with its own shapes, so the router can only avoid it, and the new
# wires go to a file for eco2_splice.tcl.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco2_wiring.tcl]
source [file join $flow_dir eco2_taps.tcl]
foreach lef $lefs { read_lef $lef }
read_def $out/mapped.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set antenna_diode sg13g2_antennanp
set pass $::env(ECO2_PASS)

set changed {}
foreach name [read_names $::env(ECO2_CHANGED)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2_route: changed net $name is not in the mapped database" }
  if {[$net isSpecial]} { error "eco2_route: changed net $name is a supply net" }
  dict set changed $name $net
}
if {![dict size $changed]} { error "eco2_route: $::env(ECO2_CHANGED) names no net" }

# Tapped nets keep the base's wiring in the signal pass, with their new loads on branch nets (see
# eco2_taps.tcl); every other changed net starts without wiring.
set tapped {}
if {$pass eq "signal"} { set tapped [tap_prepare $changed] }
set cleared 0
dict for {name net} $changed {
  if {[dict exists $tapped $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
}

# the wires of the passes before, held with the rest
set wires {}
set carried [dict get {trunk {} signal trunk_wires.txt antenna signal_wires.txt} $pass]
if {$carried ne ""} {
  set stream [open $out/$carried]
  while {[gets $stream line] >= 0} {
    lassign $line name calls shapes
    set net [$block findNet $name]
    if {[llength $calls]} { build_wire $net $calls }
    if {[net_shapes $net] ne $shapes} { error "eco2_route: $name does not come back as routed" }
    dict set wires $name [list $calls $shapes]
  }
  close $stream
}

# Each pass is a session of its own, since a held net given back after a detailed route in the same
# session stops the router (DRT-0218) and the detailed router keeps the layers of its first run.
# Changed trunks keep the flow's rule and route alone on Metal4 and Metal5, as trunk_route.tcl routes
# them; a changed clock leaf net has no rule and routes with the signals. Nets that the jumpers leave
# over the antenna ratio route again on Metal2 and Metal3 alone, so that the driver's diffusion joins
# the gate below every layer of the net.
set routed {}
switch $pass {
  trunk {
    dict for {name net} $changed {
      if {[$net getNonDefaultRule] ne "NULL"} { lappend routed $net }
    }
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  }
  signal {
    dict for {name net} $changed {
      if {[$net getNonDefaultRule] eq "NULL" && ![dict exists $tapped $name]} { lappend routed $net }
    }
    dict for {name entry} $tapped { lappend routed [lindex $entry 0] }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  }
  antenna {
    foreach name [read_names $out/antenna_nets.txt] { lappend routed [dict get $changed $name] }
    set_routing_layers -signal Metal2-Metal3 -clock Metal4-Metal5
  }
}
puts "eco2_route: $pass pass, [llength $routed] changed nets to route ($cleared had wiring in the mapped database),\
  [dict size $tapped] tapped nets kept with branches for their new loads"

# every other net is held
if {[llength $routed]} {
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $routed $net] < 0} { lappend others $net }
  }
  set held [hold_nets $others]
  puts "eco2_route: [dict size $held] nets held as special wiring"
}
set places [tap_places $tapped]
set branches {}
dict for {name entry} $tapped { dict set branches [[lindex $entry 0] getName] $name }

# The detailed router reads a special wire's rectangle as a path along its long side and extends the
# path by half its width at each end, so a held wire would stand 0.1 um longer at both ends than it
# is. With the held nets as they came from hold_nets, the route's markers beside held wires were 0.1
# um past the wire's real end (1212.28 for a wire that ends at 1212.38), where the release's own
# wiring keeps the spacing. Each held rectangle that stays longer than wide is therefore shortened by
# half its width at both ends for the router, so that its extended path is the wire as drawn; vias,
# shorter rectangles and the supply nets stay as they are, a little larger for the router than drawn.
if {[llength $routed]} {
  set fitted 0
  dict for {name item} $held {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      set boxes {}
      foreach box [$special getWires] {
        if {[$box isVia]} continue
        lappend boxes $box
      }
      foreach box $boxes {
        set layer [$box getTechLayer]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set type [$box getWireShapeType]
        set long [expr {max($x2 - $x1, $y2 - $y1)}]
        set short [expr {min($x2 - $x1, $y2 - $y1)}]
        # a rectangle that would not stay longer than wide, or of odd width, keeps its size
        if {$long <= 2 * $short || $short % 2} continue
        set half [expr {$short / 2}]
        if {$y2 - $y1 < $x2 - $x1} {
          set x1 [expr {$x1 + $half}]
          set x2 [expr {$x2 - $half}]
        } else {
          set y1 [expr {$y1 + $half}]
          set y2 [expr {$y2 - $half}]
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 $type
        incr fitted
      }
    }
  }
  puts "eco2_route: $fitted held rectangles fitted to the router's path ends"
}

# A global route of the unheld nets, jumpers where the global routes break the antenna rule, a
# detailed route, then one round of jumpers and detailed route on what check_antennas still finds. A
# jumper is a hop to a higher layer near the gate, so no cell is added. On a detailed route, the
# global router found a trial net's violation in three rounds but placed no jumper, so one round is run.
# The detailed route stops after 20 iterations: the changed nets of the synthetic trials were clean by
# the fourth, while the mapping trial's markers at spare pins covered by held wiring stayed at 19 to 29
# from the tenth iteration to the 53rd, over an hour.
set violations 0
if {[llength $routed]} {
  global_route -verbose
  set violations [check_antennas -report_file $out/${pass}_antenna_global.rpt]
  puts "eco2_route: antenna nets on the global routes ($pass pass): $violations"
  repair_antennas $antenna_diode -jumper_only -ratio_margin 20
  detailed_route -output_drc $out/${pass}_drc.rpt -verbose 1 -droute_end_iter 20
  for {set round 0} {$round <= 1} {incr round} {
    set violations [check_antennas -report_file $out/${pass}_antenna.rpt]
    puts "eco2_route: antenna nets after detailed route $round ($pass pass): $violations"
    if {!$violations || $round == 1} break
    repair_antennas $antenna_diode -jumper_only -ratio_margin 20
    detailed_route -output_drc $out/${pass}_drc.rpt -verbose 1 -droute_end_iter 20
  }
  if {![file exists $out/${pass}_drc.rpt]} {
    error "eco2_route: the $pass route wrote no marker report"
  }
  set stream [open $out/${pass}_drc.rpt]
  set report [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type} $report]
  puts "eco2_route: router markers ($pass): $markers"
  foreach {match type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $report] {
    puts "eco2_route: marker $type on $layer at $box: $sources"
  }
  if {$markers || [file size $out/${pass}_drc.rpt] > 0} {
    # the scratch session as routed, to read the markers against
    write_def $out/${pass}_markers.def
    error "eco2_route: the $pass route left markers in $out/${pass}_drc.rpt"
  }
}

if {[llength [$block getInsts]] != $cells} {
  error "eco2_route: the route added [expr {[llength [$block getInsts]] - $cells}] cells"
}
if {$pass eq "trunk"} {
  set off [wire_off_layers $routed {Metal4 Metal5}]
  if {[llength $off]} {
    error "eco2_route: [llength $off] changed trunk nets have wire off Metal4 and Metal5: $off"
  }
}

# every routed net touches each of its pins
set missed {}
# a net left with one pin, a tie whose loads all went to the change, needs no wire
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    if {[pin_count $net] > 1} { lappend missed [$net getName] }
    continue
  }
  set boxes [wire_boxes $net]
  foreach iterm [$net getITerms] {
    if {![touches $boxes $iterm]} { lappend missed [$net getName]/[[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set reached 0
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x1 <= [$pin_box xMax] && $x2 >= [$pin_box xMin] && $y1 <= [$pin_box yMax] && $y2 >= [$pin_box yMin]} { set reached 1 }
        }
        if {!$reached} { lappend missed [$net getName]/[$bterm getName] }
      }
    }
  }
}
if {[llength $missed]} {
  error "eco2_route: [llength $missed] changed nets or pins without wire: [lrange $missed 0 9]"
}

# Nets that still break the antenna rule leave the signal pass for the antenna pass; in any other
# pass the stage stops on them. A branch has no driver here, whose diffusion the joined net has, so
# its count is only shown, and the antenna check of the spliced database judges the joined net.
set failing {}
if {$violations} {
  if {$pass ne "signal"} {
    error "eco2_route: $violations nets of the $pass pass break the antenna rule, see $out/${pass}_antenna.rpt"
  }
  set branch_count 0
  foreach net $routed {
    if {![check_antennas -net [$net getName]]} continue
    if {[dict exists $branches [$net getName]]} {
      incr branch_count
    } else {
      lappend failing [$net getName]
    }
  }
  if {[llength $failing] + $branch_count != $violations} {
    error "eco2_route: [expr {[llength $failing] + $branch_count}] of $violations nets breaking the antenna rule found by net"
  }
  if {$branch_count} { puts "eco2_route: $branch_count branches over the antenna ratio without their driver, judged after the splice" }
}
if {$pass eq "signal"} {
  set stream [open $out/antenna_nets.txt w]
  foreach name $failing { puts $stream $name }
  close $stream
  puts "eco2_route: [llength $failing] nets left to the antenna pass: $failing"
}

foreach net $routed {
  if {[dict exists $branches [$net getName]]} continue
  if {[lsearch -exact $failing [$net getName]] >= 0} continue
  if {[$net getWire] eq "NULL"} {
    dict set wires [$net getName] [list {} {}]
  } else {
    dict set wires [$net getName] [list [wire_calls [$net getWire]] [net_shapes $net]]
  }
}
# each tapped net with its base wiring, its branch and the via between them, its shapes as a scratch
# net of the session takes them
dict for {name entry} $tapped {
  lassign $entry branch base_calls
  set calls [tap_calls $base_calls [wire_calls [$branch getWire]] [dict get $places $name]]
  set joined [odb::dbNet_create $block eco2_joined]
  build_wire $joined $calls
  dict set wires $name [list $calls [net_shapes $joined]]
  odb::dbNet_destroy $joined
}
set stream [open $out/[dict get {trunk trunk_wires.txt signal signal_wires.txt antenna wires.txt} $pass] w]
dict for {name wire} $wires {
  puts $stream [list $name {*}$wire]
}
close $stream
puts "eco2_route: $pass pass wrote [dict size $wires] routed nets"
