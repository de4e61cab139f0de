source [file join [file dirname [info script]] setup.tcl]
load_stage place
source [file join $flow_dir trunk_rule.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }
proc dbu {value} { return [expr {round($value * $::units)}] }

set trunk_buffer sg13g2_buf_16
set trunk_spacing 750.0
set fanout_limit 8
set tap_sinks 640

# logic region between the macro columns
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set center_x [expr {($west_edge + $east_edge) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

# pin channels: gaps of more than 60 um between macros of one column
set channels {}
set stacked [lsort -integer -index 0 [lsort -integer -index 1 $macros]]
for {set index 1} {$index < [llength $stacked]} {incr index} {
  lassign [lindex $stacked [expr {$index - 1}]] lower_x1 lower_y1 lower_x2 lower_y2
  lassign [lindex $stacked $index] upper_x1 upper_y1 upper_x2 upper_y2
  if {$lower_x1 == $upper_x1 && $upper_y1 - $lower_y2 > [dbu 60]} {
    lappend channels [list $lower_x1 $lower_y2 $lower_x2 $upper_y1]
  }
}
puts "cts: logic region center ([microns $center_x], [microns $center_y]) um, [llength $channels] pin channels"

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region {x y} {
  set margin [dbu 15]
  set index 0
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $margin && $y <= $y2 + $margin} {
      return channel$index
    }
    incr index
  }
  return logic
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc add_buffer {name master input_net location} {
  global block
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] eq $net} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# sinks cut in halves across their longer side until each group holds its share
proc split_sinks {members count} {
  if {$count <= 1 || [llength $members] <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $members]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centroid {members} {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Unit gates are instances of the gate wrapper at the top; a gate wrapper inside a unit is a leaf gate.
proc leaf_gate {inst} {
  return [expr {[clock_gate $inst] && [string first . [regsub {\.[^.]*$} [$inst getName] {}]] >= 0}]
}

# instance and net names from a gate's name
proc label {name} {
  return [regsub -all {[^A-Za-z0-9_]} [regsub {\.u_cell$} $name {}] _]
}

# sinks below a gate, through the leaf gates nested under it
proc gated_sinks {gate} {
  set found {}
  foreach iterm [loads [[$gate findITerm GCLK] getNet]] {
    if {[clock_gate [$iterm getInst]]} {
      lappend found {*}[gated_sinks [$iterm getInst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# A centroid on a macro or its halo moves to the member nearest to it, since legalization would push a
# cell there out of the macro column by hundreds of um.
proc free_spot {members} {
  lassign [centroid $members] x y
  set halo [dbu 20]
  foreach macro $::macros {
    lassign $macro x1 y1 x2 y2
    if {$x < $x1 - $halo || $x > $x2 + $halo || $y < $y1 - $halo || $y > $y2 + $halo} continue
    set distances [lmap member $members {
      list [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}] [lindex $member 1] [lindex $member 2]
    }]
    return [lrange [lindex [lsort -integer -index 0 $distances] 0] 1 2]
  }
  return [list $x $y]
}

# a leaf gate and its buffer stand among its sinks
set homes {}
proc gate_home {gate} {
  if {![dict exists $::homes $gate]} {
    set members [lmap iterm [gated_sinks $gate] {concat [list $iterm] [pin_location $iterm]}]
    dict set ::homes $gate [expr {[llength $members] ? [free_spot $members] : [$gate getLocation]}]
  }
  return [dict get $::homes $gate]
}

# A register group can spread over hundreds of um, and eight sinks that far apart put the slew at
# their clock pins over the sign-off's 150 ps at the typical corner, so a leaf cluster wider than
# leaf_span (half perimeter) is cut in two until none is.
set leaf_span [dbu 120]
proc compact {groups} {
  set found {}
  foreach group $groups {
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $::leaf_span && [llength $group] > 1} {
      lappend found {*}[compact [split_sinks $group 2]]
    } else {
      lappend found $group
    }
  }
  return $found
}

# A leaf gate drives one buffer beside it, which drives the leaf buffers, at most eight sinks each by
# place and region. Where a gate has more than 64 sinks, levels of strong buffers, a region at a time
# where they can, go between its buffer and the leaf buffers. A leaf gate nested in it hangs on its buffer.
set gate_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_8
set gate_taps {}
set spread_gate_nets {}
proc build_leaf_gate {gate feed_net tap} {
  global row_height fanout_limit
  move_loads [list [$gate findITerm CLK]] $feed_net
  dict set ::gate_taps $gate $tap
  lassign [gate_home $gate] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend ::tree_cells $gate
  set name [label [$gate getName]]
  set gated_net [[$gate findITerm GCLK] getNet]
  set regions {}
  set nested {}
  foreach iterm [loads $gated_net] {
    if {[clock_gate [$iterm getInst]]} {
      lappend nested [$iterm getInst]
    } else {
      lassign [pin_location $iterm] sink_x sink_y
      dict lappend regions [region $sink_x $sink_y] [list $iterm $sink_x $sink_y]
    }
  }
  set driver [add_buffer ${name}_drive $::gate_buffer $gated_net [list $x [expr {$y + $row_height}]]]

  set nodes {}
  set index 0
  dict for {where members} $regions {
    foreach group [compact [split_sinks $members [expr {([llength $members] + $fanout_limit - 1) / $fanout_limit}]]] {
      set leaf [add_buffer ${name}_leaf_$index $::leaf_buffer $driver [centroid $group]]
      move_loads [lmap member $group {lindex $member 0}] $leaf
      set input [[lindex $::tree_cells end] findITerm A]
      lappend nodes [concat [list $input] [pin_location $input] $where]
      incr index
    }
  }
  incr ::leaf_buffers $index

  set level 1
  while {[llength $nodes] + [llength $nested] > $fanout_limit} {
    set room [expr {max(1, $fanout_limit - [llength $nested])}]
    set regions {}
    foreach node $nodes {
      dict lappend regions [lindex $node 3] $node
    }
    set groups {}
    dict for {where members} $regions {
      foreach group [split_sinks $members [expr {([llength $members] + $fanout_limit - 1) / $fanout_limit}]] {
        lappend groups $where $group
      }
    }
    if {[llength $groups] / 2 == [llength $nodes]} {
      set groups {}
      foreach group [split_sinks $nodes [expr {min($room, ([llength $nodes] + $fanout_limit - 1) / $fanout_limit)}]] {
        lappend groups mixed $group
      }
    }
    set next {}
    set index 0
    foreach {where group} $groups {
      set buffer [add_buffer ${name}_level${level}_$index $::trunk_buffer $driver [free_spot $group]]
      move_loads [lmap member $group {lindex $member 0}] $buffer
      set input [[lindex $::tree_cells end] findITerm A]
      lappend next [concat [list $input] [pin_location $input] $where]
      incr index
    }
    set nodes $next
    incr level
  }
  incr ::leaf_gates

  # A gate whose registers span regions drives its level buffers over a few hundred um. With the
  # weaker drive such a net routed at 0.47 ns of slew, so that gate gets a strong buffer instead, and
  # the net is repeated at the shorter spacing of gate_branch_limit below.
  if {$level > 1} {
    [[$driver getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $::trunk_buffer]
    dict set ::spread_gate_nets [$driver getName] 1
  }

  foreach inner $nested {
    build_leaf_gate $inner $driver $tap
  }
}

# A tap without leaf gates drives its sinks, and the tree builder makes the leaf levels below it. A tap
# with leaf gates drives a stage that takes its ungated sinks, with the gates beside it, so that every
# sub-branch starts one stage below the tap; gates past the fanout limit go under split buffers by place.
# Each tap is kept with its head and sub-branches for balancing.
proc hang {tap_net head sinks gates} {
  global fanout_limit
  set name [label [$tap_net getName]]
  set macro [expr {[llength $sinks] && ![llength $gates]}]
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} { set macro 0 }
  }
  set branches {}
  if {![llength $gates]} {
    move_loads $sinks $tap_net
    lappend ::cts_nets [$tap_net getName]
    lappend branches [list $head [$tap_net getName]]
    dict set ::taps [$tap_net getName] [list $head $macro $branches]
    return
  }

  set room $fanout_limit
  if {[llength $sinks]} {
    set members [lmap iterm $sinks {concat [list $iterm] [pin_location $iterm]}]
    set stage [add_buffer ${name}_ungated $::trunk_buffer $tap_net [free_spot $members]]
    move_loads $sinks $stage
    lappend ::cts_nets [$stage getName]
    lappend branches [list [lindex $::tree_cells end] [$stage getName]]
    incr room -1
  }
  set places [lmap gate $gates {concat [list $gate] [gate_home $gate]}]
  set feeds {}
  if {[llength $gates] > $room} {
    set index 0
    foreach group [split_sinks $places $room] {
      set split [add_buffer ${name}_gates_$index sg13g2_buf_8 $tap_net [free_spot $group]]
      foreach member $group { lappend feeds [lindex $member 0] $split }
      incr index
    }
  } else {
    foreach gate $gates { lappend feeds $gate $tap_net }
  }
  foreach {gate net} $feeds {
    build_leaf_gate $gate $net [$tap_net getName]
    lappend branches [list $gate [[[$gate findITerm GCLK] getNet] getName]]
  }
  dict set ::taps [$tap_net getName] [list $head $macro $branches]
}

# taps of at most tap_sinks sinks each, a region at a time, every tap at the centroid of its sinks. A
# leaf gate's sinks count where they stand, and the gate hangs on the tap that holds most of them.
proc branch {name driver_net sinks} {
  set regions {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[clock_gate $inst]} {
      set owner $inst
      set owned [gated_sinks $inst]
    } else {
      set owner {}
      set owned [list $iterm]
    }
    foreach sink $owned {
      lassign [pin_location $sink] x y
      dict lappend regions [region $x $y] [list $sink $x $y $owner]
    }
  }

  # Where registers share a region with macro clock pins (a store's self-test stage beside its macros),
  # they take a tap of their own, so that the macro tap keeps its lead on the register taps.
  set split {}
  dict for {where members} $regions {
    set macros {}
    set others {}
    foreach member $members {
      if {[[[[lindex $member 0] getInst] getMaster] isBlock]} { lappend macros $member } else { lappend others $member }
    }
    if {[llength $macros] && [llength $others]} {
      dict set split $where $macros
      dict set split ${where}_registers $others
    } else {
      dict set split $where $members
    }
  }
  set regions $split
  set limit $::tap_sinks
  while 1 {
    set taps 0
    dict for {where members} $regions {
      incr taps [expr {([llength $members] + $limit - 1) / $limit}]
    }
    if {$taps <= $::fanout_limit} break
    set limit [expr {$limit * 5 / 4}]
  }
  set groups {}
  set votes {}
  dict for {where members} $regions {
    set index 0
    foreach group [split_sinks $members [expr {([llength $members] + $limit - 1) / $limit}]] {
      set tap ${name}_${where}_$index
      lappend groups $tap $group
      foreach member $group {
        if {[lindex $member 3] ne ""} { dict incr votes [list [lindex $member 3] $tap] }
      }
      incr index
    }
  }
  set chosen {}
  dict for {key count} $votes {
    lassign $key gate tap
    if {![dict exists $chosen $gate] || $count > [lindex [dict get $chosen $gate] 1]} {
      dict set chosen $gate [list $tap $count]
    }
  }
  foreach {tap group} $groups {
    set ungated {}
    set places {}
    foreach member $group {
      if {[lindex $member 3] eq ""} {
        lappend ungated [lindex $member 0]
        lappend places $member
      }
    }
    set gates {}
    dict for {gate choice} $chosen {
      if {[lindex $choice 0] ne $tap} continue
      lappend gates $gate
      foreach sink [gated_sinks $gate] { lappend places [concat [list $sink] [pin_location $sink]] }
    }
    if {![llength $places]} continue
    set center [free_spot $places]
    set tap_net [add_buffer $tap $::trunk_buffer $driver_net $center]
    set text ""
    if {[llength $gates]} { set text ", [llength $gates] leaf gates" }
    puts "cts: tap $tap with [llength $places] sinks$text at ([format %.0f [microns [lindex $center 0]]], [format %.0f [microns [lindex $center 1]]])"
    hang $tap_net [lindex $::tree_cells end] $ungated $gates
  }
}

set tree_cells {}
set cts_nets {}
set taps {}
set leaf_gates 0
set leaf_buffers 0

# trunk from the clock pin to the center of the logic region, one strong buffer every segment
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$core yMin] + [dbu 5]}]
set root_loads [loads $port_net]
set trunk_length [expr {abs($center_x - $start_x) + abs($center_y - $start_y)}]
set segments [expr {max(1, round([microns $trunk_length] / $trunk_spacing))}]
set trunk_net $port_net
for {set index 0} {$index < $segments} {incr index} {
  set fraction [expr {double($index) / $segments}]
  set location [list [expr {round($start_x + $fraction * ($center_x - $start_x))}] \
                     [expr {round($start_y + $fraction * ($center_y - $start_y))}]]
  set trunk_net [add_buffer clk_trunk_$index $trunk_buffer $trunk_net $location]
}
puts "cts: trunk of [format %.0f [microns $trunk_length]] um in $segments segments"

# unit gates at the center next to the root buffers, each driving a strong buffer because the gate cell
# is weak
set row_height [[lindex [[lindex [$block getRows] 0] getSite] 0] getHeight]
set slot 0
proc next_slot {} {
  global slot center_x center_y row_height
  set column [expr {$slot / 2 - 3}]
  set side [expr {$slot % 2 ? 1 : -1}]
  incr slot
  return [list [expr {round($center_x + $column * [dbu 16])}] [expr {$center_y + $side * 2 * $row_height}] $side]
}

proc build_gate {gate} {
  global row_height
  lassign [next_slot] x y side
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::tree_cells $gate
  set name [label [$gate getName]]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set nested {}
  foreach iterm [loads $gated_net] {
    set inst [$iterm getInst]
    if {[clock_gate $inst] && ![leaf_gate $inst]} {
      lappend nested $inst
    } else {
      lappend sinks $iterm
    }
  }
  set driver [add_buffer ${name}_drive $::trunk_buffer $gated_net [list $x [expr {$y + $side * $row_height}]]]
  branch $name $driver $sinks
  foreach inner $nested {
    move_loads [list [$inner findITerm CLK]] $driver
    build_gate $inner
  }
}

set gates {}
set free_sinks {}
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if {[clock_gate $inst] && ![leaf_gate $inst]} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}
set stages [expr {[llength $gates] + ([llength $free_sinks] > 0)}]
set root_count [expr {($stages + $fanout_limit - 1) / $fanout_limit}]
set root_nets {}
for {set index 0} {$index < $root_count} {incr index} {
  set offset [expr {($index - ($root_count - 1) / 2.0) * [dbu 12]}]
  lappend root_nets [add_buffer clk_root_$index $trunk_buffer $trunk_net [list [expr {round($center_x + $offset)}] $center_y]]
}

set index 0
foreach gate $gates {
  move_loads [list [$gate findITerm CLK]] [lindex $root_nets [expr {$index % $root_count}]]
  build_gate $gate
  incr index
}
if {[llength $free_sinks]} {
  set root_net [lindex $root_nets [expr {$index % $root_count}]]
  set driver [add_buffer clk_free_drive $trunk_buffer $root_net [list $center_x [expr {$center_y - 4 * $row_height}]]]
  branch clk_free $driver $free_sinks
}

# the register port's clock, whose own leaf gates hang on the port's net
set register_net [[$block findBTerm reg_clk] getNet]
set register_sinks {}
set register_gates {}
foreach iterm [loads $register_net] {
  if {[clock_gate [$iterm getInst]]} {
    lappend register_gates [$iterm getInst]
  } else {
    lappend register_sinks $iterm
  }
}
hang $register_net "" $register_sinks $register_gates
puts "cts: $leaf_gates leaf gates, each under a tap with its own buffer and $leaf_buffers leaf buffers in all"

legalize_cells cts_trunk
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

# leaf levels
clock_tree_synthesis -clk_nets $cts_nets \
  -root_buf $trunk_buffer -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $fanout_limit -distance_between_buffers 250 \
  -sink_clustering_levels 2 -apply_ndr none

# The tree builder drives up to 32 leaf buffers from one root where a tap's sinks lie close
# together, which breaks the fanout limit of 8. A level of buffers is added under each such net.
proc clock_nets {} {
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![clock_gate $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [dict values $seen]
}

# Register clock pins and macro clock pins end the tree. A macro's A_BIST_CLK has no clock-to-output
# arc, so the timer does not count it as a register clock, though it shares A_CLK's leaf net.
proc clock_sink {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::clock_sink $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set ::clock_sink $key [expr {$lib_pin ne "" && ([get_property $lib_pin is_register_clock]
                                      || ([[[$iterm getInst] getMaster] isBlock] && [get_property $lib_pin is_clock]))}]
  }
  return [dict get $::clock_sink $key]
}

set clock_sink {}

# The tree builder hangs a few registers on nets that also drive leaf buffers. Such registers get a
# leaf buffer of their own, so that every net above the leaf buffers is a trunk net and takes the rule.
set lifted 0
foreach net [clock_nets] {
  set registers {}
  set drivers 0
  foreach iterm [loads $net] {
    if {[clock_sink $iterm]} {
      lappend registers $iterm
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr drivers }
    }
  }
  if {![llength $registers] || !$drivers} continue
  set members [lmap iterm $registers { concat [list $iterm] [pin_location $iterm] }]
  set leaf [add_buffer [$net getName]_leaf sg13g2_buf_8 $net [centroid $members]]
  move_loads $registers $leaf
  incr lifted
}
puts "cts: $lifted nets drove both registers and buffers, their registers now under a leaf buffer"

set split_nets 0
set queue [clock_nets]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks [loads $net]
  if {[llength $sinks] <= $fanout_limit} continue
  set members [lmap iterm $sinks { concat [list $iterm] [pin_location $iterm] }]
  set count [expr {min($fanout_limit, ([llength $sinks] + $fanout_limit - 1) / $fanout_limit)}]
  set index 0
  foreach group [split_sinks $members $count] {
    set split [add_buffer [$net getName]_split_$index sg13g2_buf_8 $net [centroid $group]]
    move_loads [lmap member $group {lindex $member 0}] $split
    lappend queue $split
    incr index
  }
  incr split_nets
}
puts "cts: $split_nets clock nets split to meet the fanout limit"
legalize_cells cts_split

# repeaters on trunk branches long enough to break the clock slew limit
estimate_parasitics -placement
repair_clock_nets

# repair_clock_nets only mends the wire from the clock pin to the root. A gate's driver at the center
# feeds taps in the pin channels over 1 to 1.5 mm, and the far taps saw up to 0.9 ns of slew, so
# every trunk branch over 500 um gets strong repeaters at most 500 um apart along its way.
set branch_limit [dbu 500]
set gate_branch_limit [dbu 250]
set repeaters 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers 0
  foreach iterm [loads $net] {
    if {[clock_sink $iterm]} { incr registers }
  }
  if {$registers} continue
  set limit [expr {[dict exists $spread_gate_nets [$net getName]] ? $gate_branch_limit : $branch_limit}]
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [loads $net] {
    lassign [pin_location $iterm] x y
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set segments [expr {int(ceil(double($length) / $limit))}]
    set feed $net
    for {set step 1} {$step < $segments} {incr step} {
      set fraction [expr {double($step) / $segments}]
      set location [list [expr {round($driver_x + $fraction * ($x - $driver_x))}] [expr {round($driver_y + $fraction * ($y - $driver_y))}]]
      set feed [add_buffer [$net getName]_repeat_$repeaters $trunk_buffer $feed $location]
      incr repeaters
    }
    if {$feed ne $net} { move_loads [list $iterm] $feed }
  }
}
puts "cts: $repeaters repeaters on long trunk branches"
legalize_cells cts_repeaters

# register and macro clock pins below a tap
proc tap_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[clock_sink $iterm]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {![clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

# the mean arrival below a net and its latest sink
proc arrivals {net} {
  set pins [tap_sinks $net]
  if {![llength $pins]} { return "" }
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# The delay of a stage depends on what it drives, so the mean delay seen so far for each kind of stage
# ahead of each kind of cell is kept, starting from what a stage takes ahead of a strong buffer.
set delay_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.37 sg13g2_buf_2 0.18 sg13g2_buf_4 0.13}
set stage_delays {}
proc stage_delay {master head} {
  set key [list $master [[$head getMaster] getName]]
  if {![dict exists $::stage_delays $key]} { return [dict get $::delay_cells $master] }
  set delays [dict get $::stage_delays $key]
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc delay_ahead {head deficit round} {
  set cell ""
  foreach master [dict keys $::delay_cells] {
    if {[stage_delay $master $head] <= $deficit} { set cell $master; break }
  }
  if {$cell eq ""} return
  set input [$head findITerm A]
  if {$input eq "NULL"} { set input [$head findITerm CLK] }
  set delayed [add_buffer [label [$head getName]]_delay_$round $cell [$input getNet] [pin_location $input]]
  move_loads [list $input] $delayed
  lappend ::inserted [lindex $::tree_cells end] $head $deficit
}

# A stage that overshoots its deficit by more than the tolerance takes the next shorter kind, or is
# taken out where there is none, since an overshoot raises the target of the next round.
proc fit_stage {inst head deficit} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  dict lappend ::stage_delays [list $master [[$head getMaster] getName]] $delay
  if {$delay <= $deficit + $::tolerance} { return 0 }
  set kinds [dict keys $::delay_cells]
  set shorter [lindex $kinds [expr {[lsearch $kinds $master] + 1}]]
  if {$shorter ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $shorter]
    return 1
  }
  set output [[$inst findITerm X] getNet]
  move_loads [loads $output] [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# The latest mean arrival below a sub-branch, {head net}, and its latest sink. Below a leaf gate it is
# that of the gate's latest child (a leaf, level or repeater buffer, or a nested gate), and each child
# that is early by more than the tolerance is listed in early with its deficit and latest sink.
proc latest {branch} {
  lassign $branch head net
  set gated [expr {$head ne "" && [clock_gate $head]}]
  if {$gated} {
    set loads [loads [[$head findITerm GCLK] getNet]]
    set gated [expr {[llength $loads] == 1}]
  }
  if {!$gated} { return [arrivals [$::block findNet $net]] }

  set children {}
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [loads [[$buffer findITerm X] getNet]] {
    set child [$iterm getInst]
    set output [expr {[clock_gate $child] ? [$child findITerm GCLK] : [$child findITerm X]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set figures [latest [list $child [[$output getNet] getName]]]
    if {[llength $figures]} { lappend children [concat [list $child] $figures] }
  }
  if {![llength $children]} { return "" }
  set result [tcl::mathfunc::max {*}[lmap entry $children {lindex $entry 1}]]
  foreach entry $children {
    lassign $entry child mean last
    if {$result - $mean >= $::tolerance} { lappend ::early $child [expr {$result - $mean}] $last }
  }
  return [list $result [tcl::mathfunc::max {*}[lmap entry $children {lindex $entry 2}]]]
}

# Balancing, three steps a round. Delay stages bring each early child of a leaf gate up to the gate's
# latest child, each early sub-branch of a tap (a leaf gate, with its own delay, or the ungated stage) up
# to the tap's latest, and each tap up to the latest register tap. The macro taps stay macro_lead ahead,
# which gives the SRAM inputs hold margin and the SRAM read paths setup margin. The register port's
# clock is balanced within itself alone.
# No stage may push a sink past the round's latest register sink: the spare flops in the die's corners
# end long leaf wires up to 0.3 ns after their tap's mean, and raising that tap would widen the skew.
set macro_lead 0.25
set tolerance 0.05
set clock_sink {}
set_propagated_clock [all_clocks]
set inserted {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set fitted 0
  foreach {inst head deficit} $inserted {
    incr fitted [fit_stage $inst $head $deficit]
  }
  if {$fitted} { estimate_parasitics -placement }

  set early {}
  set tap_latest {}
  set target 0.0
  set ceiling 0.0
  set latest_tap none
  dict for {tap record} $taps {
    lassign $record head macro branches
    set latencies {}
    foreach branch $branches {
      set figures [latest $branch]
      if {[llength $figures]} { lappend latencies [concat [list [lindex $branch 0]] $figures] }
    }
    if {![llength $latencies]} continue
    set result [tcl::mathfunc::max {*}[lmap entry $latencies {lindex $entry 1}]]
    set last [tcl::mathfunc::max {*}[lmap entry $latencies {lindex $entry 2}]]
    if {[llength $latencies] > 1} {
      foreach entry $latencies {
        lassign $entry branch_head mean branch_last
        if {$result - $mean >= $tolerance} { lappend early $branch_head [expr {$result - $mean}] $branch_last }
      }
    }
    if {$head eq ""} continue
    dict set tap_latest $tap [list $head $macro $result $last]
    if {$macro} continue
    set ceiling [expr {max($ceiling, $last)}]
    if {$result > $target} {
      set target $result
      set latest_tap $tap
    }
  }
  dict for {tap entry} $tap_latest {
    lassign $entry head macro result last
    lappend early $head [expr {$target - ($macro ? $macro_lead : 0.0) - $result}] $last
  }
  set inserted {}
  foreach {head deficit last} $early {
    set deficit [expr {min($deficit, $ceiling - $last)}]
    if {$deficit >= $tolerance} { delay_ahead $head $deficit $round }
  }
  puts "cts: balancing round $round, target [format %.3f $target] ns ($latest_tap), latest sink [format %.3f $ceiling] ns,\
    [expr {[llength $inserted] / 3}] delay stages, $fitted shortened"
  if {![llength $inserted]} break
}
legalize_cells cts_balance

# arrivals at the slow corner under each tap, and under each leaf gate against its whole tap
proc tree_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[clock_sink $iterm]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}
proc spread {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {![llength $times]} { return {} }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
estimate_parasitics -placement
set tap_means {}
set widest {0.0 none}
dict for {tap record} $taps {
  set pins [tree_sinks [$block findNet $tap]]
  set figures [spread $pins]
  if {![llength $figures]} continue
  lassign $figures earliest latest mean
  dict set tap_means $tap $mean
  puts [format "cts: tap %s %d sinks, arrivals %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
    $tap [llength $pins] $earliest $latest [expr {$latest - $earliest}] $mean]
  if {$latest - $earliest > [lindex $widest 0]} { set widest [list [expr {$latest - $earliest}] $tap] }
}
set furthest {0.0 none}
dict for {gate tap} $gate_taps {
  set pins [tap_sinks [[$gate findITerm GCLK] getNet]]
  set figures [spread $pins]
  if {![llength $figures] || ![dict exists $tap_means $tap]} continue
  lassign $figures earliest latest mean
  set offset [expr {$mean - [dict get $tap_means $tap]}]
  puts [format "cts: gate %s %d sinks, arrivals %.3f to %.3f ns, spread %.3f ns, mean %+.3f ns from its tap's" \
    [$gate getName] [llength $pins] $earliest $latest [expr {$latest - $earliest}] $offset]
  if {abs($offset) > abs([lindex $furthest 0])} { set furthest [list $offset [$gate getName]] }
}
puts [format "cts: widest tap spread %.3f ns (%s), leaf gate mean furthest from its tap's %+.3f ns (%s)" {*}$widest {*}$furthest]

# trunk rule: every clock net that reaches no register or macro clock pin
proc trunk_nets {} {
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  set seen {}
  set trunks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [loads $net] {
      if {[clock_sink $iterm]} {
        incr sinks
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {!$sinks} { lappend trunks $net }
  }
  return $trunks
}

set trunk_rule [$block findNonDefaultRule efov_trunk]
set trunks [trunk_nets]
foreach net $trunks {
  $net setNonDefaultRule $trunk_rule
}
puts "cts: [llength $trunks] trunk nets on efov_trunk"

# cells of the tree by kind, gates and registers aside
set tree_masters {}
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_gate [$driver getInst]]} continue
  dict incr tree_masters [[[$driver getInst] getMaster] getName]
}
puts "cts: tree cells [join [lmap {master count} [lsort -stride 2 -index 0 $tree_masters] {format "%s %d" $master $count}] {, }]"

# the tree before timing repair, for the trial tree's own timing
save_stage cts_tree

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The gates now stand at the center, away from the logic that drives their enables, which left one
# enable net at 1.6 ns of slew, so slew and capacitance are repaired again before timing.
repair_design -slew_margin 20 -cap_margin 20
repair_setup 0.05
repair_timing -hold -hold_margin 0.1
legalize_cells cts_repair
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage cts
