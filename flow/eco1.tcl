source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir held_nets.tcl]
set ::clock_tree_built 1

read_db $::env(ECO1_BASE)/final.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $out/cones.tcl

set fanout_limit 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# each cell's master, location and the net on each pin
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $cells
}

# clock nets, from each clock port through buffers, inverters, delay cells and gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {clk reg_clk} { lappend queue [[$block findBTerm $port] getNet] }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dly|slgcp)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

# the clock cells from a net up to its port: {cell master ...} and the port's name
proc clock_path {net} {
  set cells {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend cells [$inst getName] [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list $cells {}] }
    set net [$input getNet]
  }
  set port [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : {}}]
  return [list $cells $port]
}

proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

# The nets that a plain buffer tree fans a net out to carry the same signal; a new load takes the one
# nearest to it that has room under the fanout limit.
proc net_with_room {net point} {
  global fanout_limit
  set tree {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    lappend tree $next
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  set best {}
  foreach candidate $tree {
    if {[sinks $candidate] >= $fanout_limit} continue
    set driver [$candidate getFirstOutput]
    set place [expr {$driver eq "NULL" ? $point : [center [$driver getInst]]}]
    set cost [distance $place $point]
    if {![llength $best] || $cost < [lindex $best 1]} { set best [list $candidate $cost] }
  }
  if {[llength $best]} { return [lindex $best 0] }

  # A full tree gets a buffer on its net nearest the point, which takes over that net's load nearest
  # the point, so that the net keeps its count and the buffer's net has room.
  global fanout_buffers
  set nearest {}
  foreach candidate $tree {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    set cost [distance [center [$driver getInst]] $point]
    if {![llength $nearest] || $cost < [lindex $nearest 1]} { set nearest [list $candidate $cost] }
  }
  set net [lindex $nearest 0]
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
    set cost [distance [center [$iterm getInst]] $point]
    if {![llength $moved] || $cost < [lindex $moved 1]} { set moved [list $iterm $cost] }
  }
  set block [ord::get_db_block]
  set index [llength $fanout_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco1_fanout_$index"]
  set output [odb::dbNet_create $block "eco1_fanout_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set load [lindex $moved 0]
  $load disconnect
  $load connect $output
  $buffer setLocation {*}[[$load getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend fanout_buffers [$buffer getName]
  return $output
}
set fanout_buffers {}

set clocks [clock_nets]
set clock_code {}
dict for {name net} $clocks { dict set clock_code $name [wire_code $net] }

remove_fillers
global_route -start_incremental
set before [snapshot]

# cells with no load before the change, which the sweep leaves alone
set idle {}
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    incr outputs
    if {[sinks [$iterm getNet]]} { incr loaded }
  }
  if {$outputs && !$loaded} { dict set idle [$inst getName] 1 }
}

# new registers, as scan flops
set new_registers {}
set register_q {}
foreach register $eco_registers {
  lassign $register name master pins
  set inst [$block findInst $name]
  if {$inst ne "NULL"} continue
  if {![dict exists $scan_twins $master]} {
    error "eco1: no scan twin for $master of $name"
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_twins $master]]
  set inst [odb::dbInst_create $block $scan_master $name]
  set q_name [dict get $pins Q]
  if {[$block findNet $q_name] ne "NULL"} { set q_name "eco1_$q_name" }
  [$inst findITerm Q] connect [odb::dbNet_create $block $q_name]
  lappend new_registers $inst
  dict set register_q $name [[$inst findITerm Q] getNet]
}

# boundary nets of the cones in the layout: a register's or macro's output, or a port
proc layout_net {kind} {
  global block register_q
  lassign $kind type name pin
  if {$type eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1: no port $name in the layout" }
    return [$bterm getNet]
  }
  if {[dict exists $register_q $name]} { return [dict get $register_q $name] }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no cell $name in the layout" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: $name/$pin drives no net in the layout" }
  return $net
}

# cone cells, each first at the place of a register it serves
set cone_nets {}
set cone_insts {}
foreach {name cell} $eco_cells {
  lassign $cell master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_$name"]
  if {$inst eq "NULL"} { error "eco1: cell eco1_$name exists" }
  dict set cone_insts $name $inst
  foreach {pin net_name} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      dict set cone_nets $net_name [odb::dbNet_create $block "eco1_net$net_name"]
      [$inst findITerm $pin] connect [dict get $cone_nets $net_name]
    }
  }
}

# the net that a cone input or register pin takes, near the point given
proc input_net {net_name point} {
  global cone_nets eco_boundaries
  if {[dict exists $cone_nets $net_name]} { return [dict get $cone_nets $net_name] }
  if {![dict exists $eco_boundaries $net_name]} { error "eco1: $net_name is neither in a cone nor at its edge" }
  return [net_with_room [layout_net [dict get $eco_boundaries $net_name]] $point]
}

# Places new cells by relaxation: each moves to the mean of the cells that it connects to, old cells and
# changed registers holding still, so that each cone gathers between its inputs and its register.
set anchors {}
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  if {[$inst getPlacementStatus] ne "NONE"} { dict set anchors [lindex $register 0] [center $inst] }
}
set neighbours {}
proc link {a b} {
  global neighbours
  dict lappend neighbours $a $b
  dict lappend neighbours $b $a
}
set drivers {}
dict for {name inst} $cone_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set drivers [[$iterm getNet] getName] "eco1_$name" }
  }
}
proc link_input {name net_name} {
  global drivers eco_boundaries cone_nets
  if {[dict exists $cone_nets $net_name]} {
    link $name [dict get $drivers [[dict get $cone_nets $net_name] getName]]
  } elseif {[lindex [dict get $eco_boundaries $net_name] 0] eq "pin"} {
    link $name [lindex [dict get $eco_boundaries $net_name] 1]
  }
}
foreach {name cell} $eco_cells {
  set inst [dict get $cone_insts $name]
  foreach {pin net_name} [lindex $cell 1] {
    if {![[$inst findITerm $pin] isOutputSignal]} { link_input "eco1_$name" $net_name }
  }
}
foreach register $eco_registers {
  link_input [lindex $register 0] [dict get [lindex $register 2] D]
}
set positions {}
dict for {name others} $neighbours {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne "NONE"} { dict set positions $name [center $inst] }
}
for {set step 0} {$step < 200} {incr step} {
  dict for {name others} $neighbours {
    if {[dict exists $anchors $name] || ([$block findInst $name] ne "NULL" && [[$block findInst $name] getPlacementStatus] ne "NONE")} continue
    set xs 0
    set ys 0
    set count 0
    foreach other $others {
      if {![dict exists $positions $other]} continue
      lassign [dict get $positions $other] x y
      incr xs $x
      incr ys $y
      incr count
    }
    if {$count} { dict set positions $name [list [expr {$xs / $count}] [expr {$ys / $count}]] }
  }
}
dict for {name position} $positions {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "NONE"} continue
  lassign $position x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [concat [dict values $cone_insts] $new_registers] {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco1: [$inst getName] found no place" }
}

# cone inputs
foreach {name cell} $eco_cells {
  set inst [dict get $cone_insts $name]
  foreach {pin net_name} [lindex $cell 1] {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    $iterm connect [input_net $net_name [center $inst]]
  }
}

# register data inputs: a changed register leaves its old cone, a new one also gets its reset
foreach register $eco_registers {
  lassign $register name master pins
  set inst [$block findInst $name]
  set d [$inst findITerm D]
  if {[$d getNet] ne "NULL"} { $d disconnect }
  $d connect [input_net [dict get $pins D] [center $inst]]
  if {$inst ni $new_registers} continue
  foreach {pin sibling} [dict get $eco_siblings $name] {
    set net [[[$block findInst $sibling] findITerm $pin] getNet]
    [$inst findITerm $pin] connect [net_with_room $net [center $inst]]
  }
}

# Scan: the new flops join the chain of IRQ_STATUS ahead of its bit 0, shifted by scan_en like the rest.
set chain_head [$block findInst {u_regs.irq_status\[0\]}]
set scan_in [$chain_head findITerm SCD]
set previous [$scan_in getNet]
set scan_enable [[$chain_head findITerm SCE] getNet]
foreach inst $new_registers {
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect [net_with_room $scan_enable [center $inst]]
  set previous [[$inst findITerm Q] getNet]
}
$scan_in disconnect
$scan_in connect $previous
puts "eco1: [llength $new_registers] scan flops ahead of u_regs.irq_status\[0\] in its chain"

# Clock: each new flop joins a leaf net of the branch that clocks IRQ_STATUS, nearest first, with room
# under the fanout limit. ECO1_CLOCK_LEAF forces the first flop's leaf, to see the check below fail.
set status_leaf [[$chain_head findITerm CLK] getNet]
set leaves {}
set parent [[[[$status_leaf getFirstOutput] getInst] findITerm A] getNet]
set room 0
while {$room < [llength $new_registers]} {
  set queue [list $parent]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      if {[$output getNonDefaultRule] eq "NULL"} { lappend leaves $output } else { lappend queue $output }
    }
  }
  set room 0
  foreach leaf $leaves { incr room [expr {max(0, $fanout_limit - [sinks $leaf])}] }
  set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
}
foreach inst $new_registers {
  set best {}
  foreach leaf $leaves {
    if {[sinks $leaf] >= $fanout_limit} continue
    set cost [distance [center [[$leaf getFirstOutput] getInst]] [center $inst]]
    if {![llength $best] || $cost < [lindex $best 1]} { set best [list $leaf $cost] }
  }
  if {![llength $best]} { error "eco1: no leaf of the IRQ_STATUS branch has room for [$inst getName]" }
  set leaf [lindex $best 0]
  if {[info exists ::env(ECO1_CLOCK_LEAF)] && $inst eq [lindex $new_registers 0]} { set leaf [$block findNet $::env(ECO1_CLOCK_LEAF)] }
  # the release keeps its clock nets dont_touch
  set kept [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  [$inst findITerm CLK] connect $leaf
  $leaf setDoNotTouch $kept
}

# every new flop on clk, through buffers alone, at a leaf within the fanout limit
foreach inst $new_registers {
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_path $leaf] cells port
  set gates [lsearch -all -inline -regexp [dict values $cells] {slgcp|lgcp}]
  if {$port ne "clk" || [llength $gates] || [sinks $leaf] > $fanout_limit} {
    error "eco1: [$inst getName] clocked by [$leaf getName], from port '$port' through [llength $gates] clock gates with [sinks $leaf] sinks"
  }
  puts "eco1: [$inst getName] on leaf [$leaf getName], [sinks $leaf] sinks, [expr {[llength $cells] / 2}] buffers from clk"
}
global_connect

# sweep the gates that the old cones leave without a load
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $idle $name] || [$inst isDoNotTouch]} continue
    if {[regexp {^sg13g2_(s?dfrbp|sdf|dl[lh]|slgcp|lgcp|antenna|fill|decap)|^RM_} [[$inst getMaster] getName]]} continue
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend outputs [$iterm getNet]
      if {[sinks [$iterm getNet]]} { incr loaded }
    }
    if {![llength $outputs] || $loaded} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend inputs [$iterm getNet] }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    set swept 1
  }
}
puts "eco1: [llength $removed] cells swept, [llength $fanout_buffers] fanout buffers added"

# only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { dict set wanted [$inst getName] [$inst getLocation] }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set farthest 0
dict for {name location} $wanted {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] x1 y1
  set farthest [expr {max($farthest, (abs($x1 - $x) + abs($y1 - $y)) / double($units))}]
}
puts "eco1: [dict size $wanted] new cells legalized, the farthest moved $farthest um"
check_placement

# nets that gained or lost a pin, or whose cells are new
set touched {}
set after [snapshot]
dict for {name cell} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
  foreach {pin net_name} [lindex $cell 3] {
    if {$net_name ne ""} { dict set touched $net_name 1 }
  }
  if {[dict exists $before $name]} {
    foreach {pin net_name} [lindex [dict get $before $name] 3] {
      if {$net_name ne ""} { dict set touched $net_name 1 }
    }
  }
}
foreach name $removed {
  foreach {pin net_name} [lindex [dict get $before $name] 3] {
    if {$net_name ne ""} { dict set touched $net_name 1 }
  }
}
set rewired 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} { error "eco1: clock trunk $name touched" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rewired
}
puts "eco1: [dict size $wanted] new cells, [llength $removed] removed, $rewired nets rewired"
global_route -end_incremental

# the trunks are held as special wiring through every detailed route, as in the release's ECO round
set trunks {}
dict for {name net} $clocks {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunks $net }
}
set held [hold_nets $trunks]
puts "eco1: [dict size $held] trunk nets held"
set route_locked [lock_placed_cells]
route_with_antenna_rounds eco1 [list -output_drc $out/route_drc.rpt -verbose 1] sg13g2_antennanp {}
unlock_cells $route_locked
release_nets $held

# the stage fails on a router marker, an unrouted net or a trunk whose wiring changed
if {![file exists $out/route_drc.rpt] || [file size $out/route_drc.rpt] > 0} {
  error "eco1: detailed routing left markers in $out/route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco1: nets are left unrouted"
}
set moved {}
dict for {name net} $clocks {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[wire_code $net] ne [dict get $clock_code $name]} { lappend moved $name }
}
if {[llength $moved]} {
  error "eco1: [llength $moved] trunk nets rewired: [lrange $moved 0 9]"
}
puts "eco1: [llength $trunks] trunk nets unchanged"

check_antennas -report_file $out/antenna.rpt
report_design_area
file mkdir $out/cone
write_db $out/cone/final.odb
