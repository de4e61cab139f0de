source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set base $::env(ECO_BASE)
read_db $base/final.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]

# sign-off parasitics of the base database
foreach {corner signoff_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_PARASITICS)/$signoff_corner.spef
  if {![file exists $spef]} {
    error "eco: no sign-off parasitics $spef"
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# clock nets: from the clock ports through buffers, delay cells and clock gates to the register clock pins
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set found {}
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

proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set code {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

proc wire_shapes {wire} {
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  set shapes {}
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list $via [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Clock nets and the tree's buffers are kept out of repair. Registers are held by their masters instead,
# and clock gates by the dont_use list, because a dont_touch cell stops repair_design on every data net
# that it loads (RSZ-3006).
set clocks [clock_nets]
set clock_code {}
set trunk_count 0
dict for {name net} $clocks {
  dict set clock_code $name [wire_code $net]
  if {[$net getNonDefaultRule] ne "NULL"} { incr trunk_count }
  $net setDoNotTouch 1
}
dict for {name net} $clocks {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set data_inputs 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![dict exists $clocks [[$input getNet] getName]]} {
        incr data_inputs
      }
    }
    if {!$data_inputs} { $inst setDoNotTouch 1 }
  }
}
set_dont_use {sg13g2_dfr* sg13g2_dlh* sg13g2_dll* sg13g2_sdf*}
puts "eco: [dict size $clocks] clock nets out of repair, $trunk_count of them trunks"

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# ROUTE_ALLOW_CONGESTION as in route.tcl, for experiments only
set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}

remove_fillers
set before [snapshot]
global_route -start_incremental

# new and changed nets have no wire parasitics here (EST-0027), so slew and capacitance get a margin
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal

# only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed [snapshot]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

if {![llength $changed]} {
  puts "eco: nothing to repair"
  global_route -end_incremental {*}$congestion
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  check_antennas -report_file $out/antenna.rpt
  save_stage route
  exit
}

set largest 0
set farthest {}
foreach inst $changed {
  lassign [dict get $placed [$inst getName]] master x y
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x) + abs($y1 - $y)) / 1000.0}]
  if {$distance > $largest} {
    set largest $distance
    set farthest [$inst getName]
  }
}
puts "eco: legalization moved $farthest by $largest um, the most of any new or resized cell"

# rewire every net on a cell that is new, resized or moved
set after [snapshot]
set touched {}
dict for {name cell} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $clocks [$net getName]]} {
      error "eco: clock net [$net getName] touched by $name"
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets rewired"
global_route -end_incremental {*}$congestion

# The detailed router rips up and reroutes neighbours of the new wires, and once left 72 trunk nets open
# that way. The trunks are therefore made special for the detailed routes, with their wiring copied into
# special wires that the router only avoids, and get their own wires back afterwards. Their guides are
# set aside meanwhile, since the router stops on guides of a special net (DRT-0218). Leaf nets stay
# ordinary: held the same way, their copies read as spacing violations against about 2,600 untouched
# neighbours at the register pins, and the route stalled at 48 markers that no reroute could clear.
set held {}
set held_guides {}
dict for {name net} $clocks {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special {*}$shape NONE
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set held_guides $name $guides
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held $name $wire
}
puts "eco: [dict size $held] trunk nets held"

# With the trunks held, the router crashed writing its access points back (dbITerm::setAccessPoint) after
# a clean route, on the unchanged base database too. Every cell's pin access is therefore cleared before
# each detailed route, which computes it afresh anyway.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set patterns 0
  set masters {}
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $patterns} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

set antenna_diode sg13g2_antennanp
set route_args [list -output_drc $out/route_drc.rpt -verbose 1]
clear_pin_access
detailed_route {*}$route_args

# antenna repair with a margin, since the sign-off's check reads higher ratios than the router's.
# Diodes go into free sites only: every routed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes [llength [$block getInsts]]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
if {[llength [$block getInsts]] > $diodes} {
  puts "eco: [expr {[llength [$block getInsts]] - $diodes}] antenna diodes"
  clear_pin_access
  detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode {*}$congestion
  clear_pin_access
  detailed_route {*}$route_args
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

dict for {name wire} $held {
  set net [$block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
  foreach guide [dict get $held_guides $name] {
    lassign $guide layer via_layer box congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# the stage fails on any router marker, an unrouted net, a trunk whose wiring changed, or a leaf net
# that leaves Metal1 to Metal5 or misses one of its pins
if {![file exists $out/route_drc.rpt] || [file size $out/route_drc.rpt] > 0} {
  error "eco: detailed routing left markers in $out/route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set leaf_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set moved {}
set strayed {}
set rerouted 0
set final_clocks [clock_nets]
dict for {name net} $final_clocks {
  if {![dict exists $clock_code $name] || [$net getWire] eq "NULL"} {
    lappend moved $name
    continue
  }
  set unchanged [expr {[wire_code $net] eq [dict get $clock_code $name]}]
  if {[dict exists $held $name]} {
    if {!$unchanged} { lappend moved $name }
    continue
  }
  if {$unchanged} continue
  incr rerouted
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set layer [[$via getTopLayer] getName]
      set box [$via getBBox]
      set x1 [expr {$x + [$box xMax] - [$box xMin]}]
      set y1 [expr {$y + [$box yMax] - [$box yMin]}]
    } else {
      lassign $shape layer x y x1 y1
      set layer [$layer getName]
    }
    if {$layer ni $leaf_layers} { lappend strayed $name }
    lappend boxes [list $x $y $x1 $y1]
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set reached 0
    foreach box $boxes {
      lassign $box x y x1 y1
      if {$x <= [$pin xMax] && $x1 >= [$pin xMin] && $y <= [$pin yMax] && $y1 >= [$pin yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} { lappend strayed $name }
  }
}
if {[dict size $final_clocks] != [dict size $clocks] || [llength $moved]} {
  error "eco: [llength $moved] trunk nets rewired: [lrange $moved 0 9]"
}
if {[llength $strayed]} {
  set strayed [lsort -unique $strayed]
  error "eco: [llength $strayed] rerouted leaf nets off their layers or pins: [lrange $strayed 0 9]"
}
puts "eco: [dict size $held] trunk nets unchanged, $rerouted of [expr {[dict size $clocks] - [dict size $held]}] leaf nets rerouted and checked"

check_antennas -report_file $out/antenna.rpt
report_design_area
save_stage route
