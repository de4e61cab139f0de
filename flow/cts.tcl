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

# taps of at most tap_sinks sinks each, a region at a time, every tap at the centroid of its sinks
proc branch {name driver_net sinks} {
  set regions {}
  foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    dict lappend regions [region $x $y] [list $iterm $x $y]
  }
  set limit $::tap_sinks
  while 1 {
    set taps 0
    dict for {where members} $regions {
      incr taps [expr {([llength $members] + $limit - 1) / $limit}]
    }
    if {$taps <= $::fanout_limit} break
    set limit [expr {$limit * 5 / 4}]
  }
  dict for {where members} $regions {
    set index 0
    foreach group [split_sinks $members [expr {([llength $members] + $limit - 1) / $limit}]] {
      set center [centroid $group]
      set count [llength $group]
      set tap [add_buffer ${name}_${where}_$index $::trunk_buffer $driver_net $center]
      set iterms [lmap member $group {lindex $member 0}]
      move_loads $iterms $tap
      lappend ::tap_nets [$tap getName]
      set registers 0
      foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} { incr registers }
      }
      if {!$registers} { lappend ::macro_taps [$tap getName] }
      puts "cts: tap [$tap getName] with $count sinks at ([format %.0f [microns [lindex $center 0]]], [format %.0f [microns [lindex $center 1]]])"
      incr index
    }
  }
}

set tree_cells {}
set tap_nets {}
set macro_taps {}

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

# clock gates at the center next to the root buffers, each driving a strong buffer because the gate cell
# is weak. A gate nested in a gated unit hangs on its unit gate there, so that every register sees the
# same number of stages above its tap.
proc clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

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
  set name [string map {. _} [regsub {\.u_cell$} [$gate getName] {}]]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  set nested {}
  foreach iterm [loads $gated_net] {
    if {[clock_gate [$iterm getInst]]} {
      lappend nested [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  set driver [add_buffer ${name}_drive $::trunk_buffer $gated_net [list $x [expr {$y + $side * $row_height}]]]
  branch $name $driver $registers
  foreach inner $nested {
    build_gate $inner
  }
}

set gates {}
set free_sinks {}
foreach iterm $root_loads {
  if {[clock_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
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
lappend tap_nets [[[$block findBTerm reg_clk] getNet] getName]

legalize_cells cts_trunk
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

# leaf levels
clock_tree_synthesis -clk_nets $tap_nets \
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

proc register_clock {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::register_clock $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set ::register_clock $key [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  }
  return [dict get $::register_clock $key]
}

set register_clock {}

# The tree builder hangs a few registers on nets that also drive leaf buffers. Such registers get a
# leaf buffer of their own, so that every net above the leaf buffers is a trunk net and takes the rule.
set lifted 0
foreach net [clock_nets] {
  set registers {}
  set drivers 0
  foreach iterm [loads $net] {
    if {[register_clock $iterm]} {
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
set repeaters 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers 0
  foreach iterm [loads $net] {
    if {[register_clock $iterm]} { incr registers }
  }
  if {$registers} continue
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [loads $net] {
    lassign [pin_location $iterm] x y
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set segments [expr {int(ceil(double($length) / $branch_limit))}]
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
      if {[register_clock $iterm]} {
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

proc mean_latency {net} {
  set total 0.0
  set pins [tap_sinks $net]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# tap balancing: delay stages ahead of each tap bring its mean latency up to the latest register tap's.
# The macro taps stay macro_lead ahead of it, which gives the SRAM inputs hold margin and the SRAM read
# paths setup margin.
set macro_lead 0.25
set tolerance 0.05
set delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.3 sg13g2_buf_2 0.1}
set register_clock {}
set_propagated_clock [all_clocks]
set balanced [lsearch -all -inline -not -exact $tap_nets [[[$block findBTerm reg_clk] getNet] getName]]
set inserted {}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement

  # the delay of each kind of stage as placed, which keeps the next round from overshooting
  foreach inst $inserted {
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set master [[$inst getMaster] getName]
    dict set delay_cells $master [expr {max($delay, [dict get $delay_cells $master])}]
  }

  set latencies {}
  foreach name $balanced {
    dict set latencies $name [mean_latency [$block findNet $name]]
  }
  set target 0.0
  dict for {name latency} $latencies {
    if {$name ni $macro_taps} { set target [expr {max($target, $latency)}] }
  }
  set inserted {}
  dict for {name latency} $latencies {
    set deficit [expr {$target - ($name in $macro_taps ? $macro_lead : 0.0) - $latency}]
    if {$deficit < $tolerance} continue
    set cell ""
    foreach {master delay} $delay_cells {
      if {$delay <= $deficit} { set cell $master; break }
    }
    if {$cell eq ""} continue
    set head [[[$block findNet $name] getFirstOutput] getInst]
    set input [$head findITerm A]
    if {$input eq "NULL"} { set input [$head findITerm CLK] }
    set delayed [add_buffer ${name}_delay_$round $cell [$input getNet] [pin_location $input]]
    move_loads [list $input] $delayed
    lappend inserted [lindex $::tree_cells end]
  }
  puts "cts: balancing round $round, target [format %.3f $target] ns, [llength $inserted] delay stages"
  if {![llength $inserted]} break
}
legalize_cells cts_balance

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
      if {[register_clock $iterm]} {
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
