# Holds a placed database and the flow's settings to the floorplan and scan targets.
#   openroad -exit -no_init scripts/checks/check_floorplan.tcl
# with CHECK_DB (the placed database), CHECK_FLOORPLAN_DB (the floorplan stage's database),
# CHECK_SYNC_LIST (the synchronizer flops that synthesis listed) and CHECK_LEGALIZED (1 once
# detailed placement has run) in the environment.

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc microns {value} { return [expr {double($value) / $::units}] }
proc near {value target tolerance} { return [expr {abs($value - $target) <= $tolerance}] }

foreach variable {CHECK_DB CHECK_FLOORPLAN_DB CHECK_SYNC_LIST} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL: $variable does not name an existing file"
    exit 1
  }
}

# utilization at the floorplan: cells and macros over the core, 52% at 3:2
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set units [[$floorplan_db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "floorplan: utilization %.1f%%, aspect %.2f" $utilization $aspect]
if {![near $utilization 52 1.0]} { fail [format "utilization %.1f%% at the floorplan, not 52%%" $utilization] }
if {![near $aspect 1.5 0.1]} { fail [format "core aspect %.2f, not 3:2" $aspect] }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# macros: two columns of facing pairs, north to south, flush with the west and east core edges
set columns {
  west {{u_kernel_store.u_bank0 u_kernel_store.u_bank1} {u_frame_store.u_bank0 u_frame_store.u_bank1} {u_frame_store.u_bank2 u_frame_store.u_bank3}}
  east {{u_mosaic_store.u_bank0 u_mosaic_store.u_bank1} {u_mosaic_store.u_bank2 u_mosaic_store.u_bank3}}
}
set masters {u_kernel_store RM_IHPSG13_1P_512x64_c2_bm_bist u_frame_store RM_IHPSG13_1P_512x64_c2_bm_bist
             u_mosaic_store RM_IHPSG13_1P_1024x64_c2_bm_bist}
set channel_height {west 120.0 east 180.0}
set pair_gap 20.0
set halo 10.0
set grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_\w+_store)\.(u_bank\d)\.u_macro$} [$inst getName] -> store bank]} {
    fail "macro [$inst getName] belongs to no store"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $store]} {
    fail "[$inst getName] is a [[$inst getMaster] getName]"
  }
  dict set macros $store.$bank $inst
}
if {[dict size $macros] != 10} { fail "[dict size $macros] macros, not ten" }

set channels {}
set macro_boxes {}
dict for {side pairs} $columns {
  set above ""
  foreach pair $pairs {
    lassign $pair upper_bank lower_bank
    if {![dict exists $macros $upper_bank] || ![dict exists $macros $lower_bank]} {
      fail "pair $upper_bank, $lower_bank is incomplete"
      continue
    }
    set upper [dict get $macros $upper_bank]
    set lower [dict get $macros $lower_bank]
    foreach {inst orient} [list $upper R0 $lower MX] {
      set box [$inst getBBox]
      lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], not $orient" }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is [$inst getPlacementStatus], not fixed" }
      set edge [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      if {$edge != 0} { fail "[$inst getName] stands [format %.2f [microns $edge]] um off the $side core edge" }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
      }
      if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail "[$inst getName] is off the manufacturing grid" }
    }
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set channel [dict get $channel_height $side]
    if {![near $gap $channel 5.0]} { fail "channel of $upper_bank is [format %.2f $gap] um, not about $channel" }
    dict set channels $upper_bank [list $side [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
    if {$above ne ""} {
      set back [microns [expr {[[$above getBBox] yMin] - [[$upper getBBox] yMax]}]]
      if {![near $back $pair_gap 1.0]} { fail "$upper_bank stands [format %.2f $back] um below its neighbour, not $pair_gap" }
    }
    set above $lower
  }
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    lassign [lindex $macro_boxes $i] a ax1 ay1 ax2 ay2
    lassign [lindex $macro_boxes $j] b bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} { fail "$a overlaps $b" }
  }
}

# keep-outs: no row within a macro's halo, a hard blockage between back-to-back macros, a density
# cap in every pin channel, and no cell inside a halo
set halo_dbu [expr {round($halo * $units)}]
foreach macro $macro_boxes {
  lassign $macro name x1 y1 x2 y2
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 + $halo_dbu && $x1 - $halo_dbu < [$box xMax] && [$box yMin] < $y2 + $halo_dbu && $y1 - $halo_dbu < [$box yMax]} {
      incr rows
    }
  }
  if {$rows} { fail "$rows rows enter the halo of $name" }
}
set hard {}
set capped {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend capped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {side pairs} $columns {
  for {set index 1} {$index < [llength $pairs]} {incr index} {
    set above [dict get $macros [lindex $pairs [expr {$index - 1}] 1]]
    set below [dict get $macros [lindex $pairs $index 0]]
    set top [[$above getBBox] yMin]
    set bottom [[$below getBBox] yMax]
    set covered 0
    foreach box $hard {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $bottom && $y2 >= $top && $x1 <= [[$below getBBox] xMin] && $x2 >= [[$below getBBox] xMax]} { set covered 1 }
    }
    if {!$covered} { fail "no hard blockage between [$above getName] and [$below getName]" }
  }
}
dict for {bank channel_box} $channels {
  lassign $channel_box side bottom top
  set covered 0
  foreach box $capped {
    lassign $box x1 y1 x2 y2
    if {$y1 >= $bottom && $y2 <= $top && $y2 - $y1 >= ($top - $bottom) / 2} { set covered 1 }
  }
  if {!$covered} { fail "no density cap in the pin channel of $bank" }
}
# cells stand clear of the halos only once they are legalized
set legalized [expr {[info exists ::env(CHECK_LEGALIZED)] && $::env(CHECK_LEGALIZED)}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x1 y1 x2 y2
    if {[$box xMin] < $x2 + $halo_dbu && $x1 - $halo_dbu < [$box xMax] && [$box yMin] < $y2 + $halo_dbu && $y1 - $halo_dbu < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] stands inside the halo of $name" }
      break
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells stand inside macro halos" }

# macro-side cells: each macro's read data goes only to cells in its own channel, and each of its
# inputs, the self-test port's included, is driven from within about 100 um, ties and the clocks aside
set reach [expr {round(120 * $units)}]
set far_loads 0
set far_drivers 0
set macro_inputs {A_DIN A_BM A_ADDR A_WEN A_REN A_MEN A_BIST_DIN A_BIST_BM A_BIST_ADDR A_BIST_WEN A_BIST_REN A_BIST_MEN A_BIST_EN}
set stage_prefixes {}
dict for {bank channel_box} $channels {
  lassign $channel_box side bottom top
  foreach macro [list [dict get $macros $bank] [dict get $macros [regsub {\d$} $bank [expr {[string index $bank end] + 1}]]]] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      if {$net eq "NULL" || $pin ni [concat A_DOUT $macro_inputs]} continue
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
        set other_box [$other getBBox]
        set x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
        set y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
        if {$pin eq "A_DOUT"} {
          if {$y < $bottom || $y > $top || abs($x - $pin_x) > $reach} {
            incr far_loads
            if {$far_loads <= 5} { fail "[$inst getName] takes [$macro getName]/[[$iterm getMTerm] getName] outside its channel" }
          }
        } elseif {[$other isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
          # the address register, found behind the flow's repeaters
          set source $inst
          for {set hops 0} {$hops < 4 && [string match sg13g2_buf* [[$source getMaster] getName]]} {incr hops} {
            set input_net [[$source findITerm A] getNet]
            if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} break
            set source [[$input_net getFirstOutput] getInst]
          }
          if {$pin eq "A_BIST_ADDR" && [regexp {^(.*\.u_mbist_channel[0-9]*)\.} [$source getName] -> prefix]} {
            dict set stage_prefixes $prefix. [list $bank [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
          }
          if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
            incr far_drivers
            if {$far_drivers <= 5} {
              fail "[$inst getName] drives [$macro getName]/[[$iterm getMTerm] getName] from [format %.0f [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]] um"
            }
          }
        }
      }
    }
  }
}
if {$far_loads > 5} { fail "[expr {$far_loads - 5}] more read-data loads outside their channel" }
if {$far_drivers > 5} { fail "[expr {$far_drivers - 5}] more macro inputs driven from over 120 um" }

# self-test stages: a stage belongs to the channel whose self-test addresses it drives, and each of its
# pin registers (a register of the stage that reaches macro pins through at most three repeaters or
# gates) stands between that channel's macros. The compare stands at the mouth and is not held here.
# a cell reaches a macro pin through at most the given number of cells more, scan data and antenna
# diodes aside
proc reaches_macro {inst depth} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output || [[$load getMTerm] getName] in {SCD SCE}} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock]} { return 1 }
      if {$depth > 0 && ![[$cell getMaster] isSequential] && [[$cell getMaster] getType] ne "CORE_ANTENNACELL"
          && [reaches_macro $cell [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
proc pin_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && [reaches_macro $inst 3]}]
}
if {[dict size $stage_prefixes] != 5} { fail "[dict size $stage_prefixes] self-test stages drive self-test addresses, not five" }
set stage_cells 0
set strays 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*\.u_mbist_channel[0-9]*)\.} [$inst getName] -> prefix] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
  if {![dict exists $stage_prefixes $prefix.]} {
    fail "[$inst getName] belongs to no stage that drives self-test addresses"
    continue
  }
  if {![pin_register $inst]} continue
  incr stage_cells
  lassign [dict get $stage_prefixes $prefix.] bank x1 x2
  lassign [dict get $channels $bank] side bottom top
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $bottom || $y > $top || $x < $x1 || $x > $x2} {
    incr strays
    if {$strays <= 5} { fail "[$inst getName] stands outside the channel of $bank" }
  }
}
if {$strays > 5} { fail "[expr {$strays - 5}] more self-test stage cells outside their channel" }
puts "floorplan: $stage_cells self-test pin registers in [dict size $stage_prefixes] channels"

# pins: each on its edge, frame input at the frame channels' west mouths, tile output at the
# mosaic channels' east mouths, clock in the middle of the south edge
proc mouths {banks} {
  set ranges {}
  foreach bank $banks { lappend ranges [lrange [dict get $::channels $bank] 1 2] }
  return $ranges
}
set frame_mouths [mouths {u_frame_store.u_bank0 u_frame_store.u_bank2}]
set tile_mouths [mouths {u_mosaic_store.u_bank0 u_mosaic_store.u_bank2}]
set routing_levels {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { dict set routing_levels [$layer getName] [$layer getRoutingLevel] }
}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr port_count
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "port $name has no pin"; continue }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    fail "port $name is not on the die edge"
    continue
  }
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set level [dict get $routing_levels [$layer getName]]
  if {$level < 2 || $level > 5} { fail "port $name is on [$layer getName]" }
  if {[string match in_* $name]} {
    set wanted west
    set ranges $frame_mouths
  } elseif {[string match tile_* $name] || $name eq "irq"} {
    set wanted east
    set ranges $tile_mouths
  } else {
    set wanted south
    set ranges {}
  }
  if {$side ne $wanted} { fail "port $name is on the $side edge, not the $wanted" ; continue }
  if {[llength $ranges]} {
    set inside 0
    foreach range $ranges {
      lassign $range bottom top
      if {$y > $bottom && $y < $top} { set inside 1 }
    }
    if {!$inside} { fail "port $name is outside the channel mouths on the $side edge" }
  }
  if {$name eq "clk"} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    if {abs($x - $middle) > 5 * $units} { fail "clk is [format %.1f [microns [expr {$x - $middle}]]] um from the middle of the south edge" }
  }
}
if {$port_count != 217} { fail "$port_count signal ports, not 217" }

# routing layers: signals on Metal2 to Metal5, and no signal or pin wire above
if {[$block getMinRoutingLayer] != [dict get $routing_levels Metal2] || [$block getMaxRoutingLayer] != [dict get $routing_levels Metal5]} {
  fail "routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not Metal2 to Metal5"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level > 5} { fail "net [$net getName] has a wire on [[$shape getTechLayer] getName]"; break }
  }
}

# scan: eight chains from scan_in[i] to scan_out[i], each on one clock, every scan flop in
# exactly one, and no chain leaving a synchronizer's first stage for anything but its second;
# repair may have buffered any of these nets, so buffers are followed
proc buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set iterm [driver $net]
    if {$iterm eq "" || ![buffer [$iterm getInst]]} { return "" }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return ""
}
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driven [driver $net]
    if {$driven eq ""} { return "" }
    set inst [$driven getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
# the loads of a net, through buffers, and the ports it reaches
proc loads {net} {
  set found {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return [list $found $ports]
}

set first_stages {}
set fh [open $::env(CHECK_SYNC_LIST) r]
set listed [lsearch -all -inline -not [split [read $fh] \n] {}]
close $fh
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "synchronizer stage $name is not in the database"; continue }
  foreach load [lindex [loads [[$inst findITerm Q] getNet]] 0] {
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getName] in $listed} {
      dict set first_stages $name [[$load getInst] getName]
    }
  }
}

set in_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set input [$block findBTerm scan_in\[$chain\]]
  if {$input eq "NULL" || [$block findBTerm scan_out\[$chain\]] eq "NULL"} { fail "chain $chain has no ports"; continue }
  set net [$input getNet]
  set clocks {}
  set length 0
  set previous ""
  set gated 0
  while {$net ne "NULL"} {
    lassign [loads $net] found ports
    set next ""
    foreach load $found {
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD"} {
        if {$next ne ""} { fail "chain $chain forks after [expr {$previous eq {} ? {scan_in} : $previous}]" }
        set next $inst
      } elseif {[string match sg13g2_and2_* [[$inst getMaster] getName]] && $previous ne ""} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        lassign [loads [[$inst findITerm X] getNet]] gate_loads gate_ports
        if {"scan_out\[$chain\]" in $gate_ports} {
          set gated [expr {[source_port [$other getNet]] eq "test_mode"}]
          if {!$gated} { fail "scan_out\[$chain\] is not gated by test_mode" }
          set gated 1
        }
      }
    }
    if {$next eq ""} break
    if {[dict exists $in_chain [$next getName]]} { fail "[$next getName] is in two chains or a loop"; break }
    dict set in_chain [$next getName] $chain
    if {[source_port [[$next findITerm SCE] getNet]] ne "scan_en"} { fail "[$next getName] is not enabled by scan_en" }
    dict set clocks [clock_source [$next findITerm CLK]] 1
    if {$previous ne "" && [dict exists $first_stages $previous] && [dict get $first_stages $previous] ne [$next getName]} {
      fail "chain $chain goes from the first stage $previous to [$next getName]"
    }
    set previous [$next getName]
    set net [[$next findITerm Q] getNet]
    incr length
  }
  if {$length == 0} { fail "chain $chain holds no flop"; continue }
  if {[dict size $clocks] != 1} { fail "chain $chain mixes the clocks [dict keys $clocks]" }
  if {[dict exists $first_stages $previous]} { fail "chain $chain ends on the first stage $previous" }
  if {!$gated} { fail "chain $chain does not end at scan_out\[$chain\] through a test_mode gate" }
  puts "scan: chain $chain, $length flops on [dict keys $clocks]"
}
# Spare flops are exempted by name because they stand in no chain. The spare check holds their
# scan pins tied and their outputs open.
set spare_flops spare_*
set unchained 0
set exempted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && ![dict exists $in_chain [$inst getName]]} {
    if {[string match $spare_flops [$inst getName]]} {
      incr exempted
    } else {
      incr unchained
    }
  }
  if {[string match sg13g2_df* $master]} { fail "[$inst getName] is a $master without scan" }
}
puts "scan: $exempted spare flops in no chain, exempted by name"
if {$unchained} { fail "$unchained scan flops are in no chain" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
