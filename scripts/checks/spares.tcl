foreach variable {FLOW_OUT CHECK_OUT SPARE_REFERENCE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "spares: FAIL $variable is not set"
    exit 1
  }
}
set run $::env(FLOW_OUT)
set check_out $::env(CHECK_OUT)
set reference_path $::env(SPARE_REFERENCE)
foreach path [list $run/final.odb $reference_path] {
  if {![file exists $path]} {
    puts "spares: FAIL no $path"
    exit 1
  }
}
file mkdir $check_out

# Used spares, from the list that the spare mapping writes (name,cell,role,pins). A listed spare must be
# wired exactly as the list gives it, and every other spare is held to the rules of an unused one.
source [file join [file dirname [info script]] used_spares.tcl]
source [file join [file dirname [info script]] .. .. flow held_nets.tcl]
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used [read_used_spares $used_path spares]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $run/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }

set misses 0
set shown {}
proc miss {topic text} {
  incr ::misses
  dict incr ::shown $topic
  if {[dict get $::shown $topic] <= 5} { puts "spares: $text" }
}

set cell_kinds {}
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} { set kind buffer }
    if {$cell ne "" && [get_property $cell is_inverter]} { set kind inverter }
    if {[regexp {^sg13g2_mux2_\d+$} $name]} { set kind mux }
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { set kind gate }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
    lappend pins $iterm
  }
  return $pins
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# input pins on a net, antenna diodes aside, which count for no fanout
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend found $iterm
  }
  return $found
}

proc register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

# spares by name, spare_<group>_<kind>[_<n>]
set groups {}
set spare_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(i\d\d+|c\d)_[a-z]+\d*(_\d+)?$} $name -> group]} {
    miss names "$name does not read as spare_<group>_<kind>\[_<n>\]"
    continue
  }
  dict lappend groups $group $inst
  dict set spare_names $name $group
}
set islands [lsort [lsearch -all -inline -glob [dict keys $groups] i*]]
set channel_groups [lsort [lsearch -all -inline -glob [dict keys $groups] c*]]
if {![llength $islands]} { miss groups "no logic island" }
for {set index 0} {$index < [llength $islands]} {incr index} {
  if {[lsearch -exact $islands [format i%02d $index]] < 0} { miss groups "island [format i%02d $index] is missing" }
}
foreach group $channel_groups {
  if {$group ni {c1 c2 c3 c4 c5}} { miss groups "channel group $group is not one of c1 to c5" }
}
foreach group {c1 c2 c3 c4 c5} {
  if {$group ni $channel_groups} { miss groups "channel group $group is missing" }
}

# contents: masters that each group must hold, with their least count
set island_content {
  nand2 sg13g2_nand2_[0-9]+ 1  nor2 sg13g2_nor2_[0-9]+ 1  and2 sg13g2_and2_[0-9]+ 1  or2 sg13g2_or2_[0-9]+ 1
  xor2 sg13g2_xn?or2_[0-9]+ 1  mux2 sg13g2_mux2_[0-9]+ 1  inverter sg13g2_inv_[0-9]+ 2  buf_4 sg13g2_buf_4 1
  buf_8/16 sg13g2_buf_(8|16) 1  delay sg13g2_dlygate4sd3_1 1  flop sg13g2_sdfrbpq_1 2
  tielo sg13g2_tielo 1  tiehi sg13g2_tiehi 1
}
set channel_content {
  nand2 sg13g2_nand2_[0-9]+ 1  nor2 sg13g2_nor2_[0-9]+ 1  mux2 sg13g2_mux2_[0-9]+ 1  inverter sg13g2_inv_[0-9]+ 2
  buf_4 sg13g2_buf_4 1  buf_8 sg13g2_buf_8 1  delay sg13g2_dlygate4sd3_1 1  tie sg13g2_tie(lo|hi) 1
}
dict for {group insts} $groups {
  set masters [lmap inst $insts { [$inst getMaster] getName }]
  set content [expr {[string match i* $group] ? $island_content : $channel_content}]
  foreach {kind pattern count} $content {
    set found [llength [lsearch -all -regexp $masters "^${pattern}\$"]]
    if {$found < $count} { miss content "$group holds $found $kind, needs $count" }
  }
  if {[string match c* $group] && [llength [lsearch -all -glob $masters sg13g2_sdf*]]} {
    miss content "channel group $group holds a flop"
  }
}

# pin channels: a facing pair of macros in one column with more than 60 um between them
set stacked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend stacked [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
}
set stacked [lsort -integer -index 1 [lsort -integer -index 2 $stacked]]
set channels {}
for {set index 1} {$index < [llength $stacked]} {incr index} {
  lassign [lindex $stacked [expr {$index - 1}]] lower lower_x
  lassign [lindex $stacked $index] upper upper_x
  set bottom [[$lower getBBox] yMax]
  set top [[$upper getBBox] yMin]
  if {$lower_x == $upper_x && $top - $bottom > 60 * $units} {
    lappend channels [list [$upper getName] [[$lower getBBox] xMin] $bottom [[$lower getBBox] xMax] $top]
  }
}
if {[llength $channels] != 5} { miss channels "[llength $channels] pin channels found, not five" }

proc channel_of {x y} {
  foreach channel $::channels {
    lassign $channel name x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $name }
  }
  return ""
}

# group centers, and the channel that holds each channel group
set centers {}
dict for {group insts} $groups {
  set x1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  dict set centers $group [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
set channel_holder {}
foreach group $channel_groups {
  set held {}
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    lappend held [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set held [lsort -unique $held]
  if {[llength $held] != 1 || [lindex $held 0] eq ""} {
    miss channels "channel group $group stands outside one channel ([join [lmap name $held { expr {$name eq {} ? {core} : $name} }] {, }])"
    continue
  }
  set held [lindex $held 0]
  if {[dict exists $channel_holder $held]} { miss channels "$group and [dict get $channel_holder $held] share the channel of $held" }
  dict set channel_holder $held $group
}
foreach channel $channels {
  set name [lindex $channel 0]
  if {![dict exists $channel_holder $name]} { miss channels "the channel below $name has no spare group" }
}
puts "spares: [dict size $groups] groups ([llength $islands] logic islands, [llength $channel_groups] channel groups),\
[dict size $spare_names] cells"

# used spares: a spare of the database, of the listed cell, in a role that its cell can take
dict for {name entry} $used {
  lassign $entry cell role
  if {![dict exists $spare_names $name]} {
    miss list "$name of the list is no spare of the database"
    dict unset used $name
    continue
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master ne $cell} { miss list "$name is a $master, the list gives $cell" }
  set flop [string match sg13g2_sdf* $master]
  switch -glob -- $role {
    register* { set fits $flop }
    hold { set fits [string match sg13g2_dlygate* $master] }
    repeater { set fits [expr {[cell_kind $inst] in {buffer inverter}}] }
    default { set fits [expr {!$flop && ![string match sg13g2_tie* $master]}] }
  }
  if {!$fits} { miss list "$name ($master) cannot serve as [lindex [split $role] 0]" }
}
set holders [lmap {name group} $channel_holder { string cat "$group below $name" }]
puts "spares: channel groups [expr {[llength $holders] ? [join $holders {, }] : {none}}]"

# reach: every row point outside the channels, every 10 um, within 250 um of an island center
set reach_limit 250.0
set step [expr {10 * $units}]
proc nearest_island {x y} {
  set best {}
  foreach {group center} $::island_centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
  }
  return $best
}
set island_centers {}
foreach group $islands { lappend island_centers $group [dict get $centers $group] }
set worst {}
set far_points 0
set points 0
if {[llength $island_centers]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set end [$box xMax]
    set xs {}
    for {set x [$box xMin]} {$x < $end} {incr x $step} { lappend xs $x }
    lappend xs $end
    foreach x $xs {
      if {[channel_of $x $y] ne ""} continue
      incr points
      lassign [nearest_island $x $y] distance group
      if {[microns $distance] > $reach_limit} { incr far_points }
      if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance $x $y $group] }
    }
  }
}
if {$worst eq ""} {
  miss reach "no row point to measure"
} else {
  lassign $worst distance x y group
  puts [format "spares: worst distance %.1f um from (%.1f, %.1f) to island %s, %d of %d row points over %.0f um" \
    [microns $distance] [microns $x] [microns $y] $group $far_points $points $reach_limit]
  if {$far_points} {
    miss reach [format "%d row points lie over %.0f um from every island, worst %.1f um at (%.1f, %.1f)" \
      $far_points $reach_limit [microns $distance] [microns $x] [microns $y]]
  }
}

# area: spares against every placed standard cell, fill and decap aside
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]] ||
      [string match sg13g2_decap_* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $spare_names [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
puts [format "spares: area %.1f um2 of %.1f um2 standard cells, %.2f%%" $spare_area $cell_area $share]
if {$share < 1.0 || $share > 2.0} { miss area [format "spare area %.2f%% is outside 1%% to 2%%" $share] }

# the clock source of a clock pin, back through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set output [driver $net]
    if {$output eq "NULL"} { return "" }
    set inst [$output getInst]
    switch [cell_kind $inst] {
      gate { set input [$inst findITerm CLK] }
      buffer - inverter { set input [$inst findITerm A] }
      default { return "" }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# the source of a data net, back through buffers: a port name, an instance pin or NULL
proc data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set output [driver $net]
    if {$output eq "NULL" || [cell_kind [$output getInst]] ne "buffer"} { return $output }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return NULL
}

# connections: inputs on the group's own ties, the flop clock on a clk leaf, outputs open
set flop_count 0
set used_flops {}
foreach name [lsort [dict keys $spare_names]] {
  set inst [$block findInst $name]
  set group [dict get $spare_names $name]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    foreach output [signal_pins $inst OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set pins [loads $net]
      if {[llength $pins] > 8} { miss ties "tie net [$net getName] drives [llength $pins] pins, over 8" }
      if {[llength [$net getBTerms]]} { miss ties "tie net [$net getName] reaches a port" }
      foreach pin $pins {
        set load [[$pin getInst] getName]
        if {![dict exists $spare_names $load] || [dict get $spare_names $load] ne $group} {
          miss ties "$name drives $load/[[$pin getMTerm] getName] outside group $group"
        }
      }
    }
    continue
  }
  set flop [string match sg13g2_sdf* $master]
  if {$flop} { incr flop_count }

  # a used spare: every signal pin on the net of the list, its output loaded, and a flop in a chain
  if {[dict exists $used $name]} {
    set pin_nets [lindex [dict get $used $name] 2]
    set present {}
    foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
      set pin [[$iterm getMTerm] getName]
      lappend present $pin
      set net [net_name [$iterm getNet]]
      if {![dict exists $pin_nets $pin]} {
        miss list "$name/$pin is on $net, which the list leaves out"
      } elseif {[dict get $pin_nets $pin] ne $net} {
        miss list "$name/$pin is on $net, the list gives [dict get $pin_nets $pin]"
      }
    }
    foreach pin [dict keys $pin_nets] {
      if {$pin ni $present} { miss list "$name has no pin $pin of the list" }
    }
    foreach output [signal_pins $inst OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        miss used "$name/[[$output getMTerm] getName] is open, though the list has $name as used"
      }
    }
    if {$flop} {
      set net [[$inst findITerm SCD] getNet]
      set source [expr {$net eq "NULL" ? "NULL" : [data_source $net]}]
      set chained [expr {[string match *odb* $source] ? [register [$source getInst]] : [string match scan_in* $source]}]
      if {!$chained} {
        set text [expr {[string match *odb* $source] ? "[[$source getInst] getName]/[[$source getMTerm] getName]" : $source}]
        miss used "$name/SCD of a used flop is fed from $text, not from a chain flop or scan_in"
      }
      set net [[$inst findITerm SCE] getNet]
      if {$net eq "NULL" || [data_source $net] ne "scan_en"} {
        miss used "$name/SCE of a used flop is not on scan_en"
      }
      lappend used_flops $inst
    }
    continue
  }

  foreach input [signal_pins $inst INPUT] {
    set pin [[$input getMTerm] getName]
    set net [$input getNet]
    if {$net eq "NULL"} {
      miss inputs "$name/$pin is unconnected"
      continue
    }
    set output [driver $net]
    if {$flop && $pin eq "CLK"} {
      set kind [expr {$output eq "NULL" ? "none" : [cell_kind [$output getInst]]}]
      if {$kind ni {buffer inverter gate}} {
        miss clocks "$name/CLK is on [$net getName], driven by no clock-tree cell or clock gate"
      } elseif {[clock_source $net] ne "clk"} {
        miss clocks "$name/CLK is on [$net getName], which does not trace back to clk"
      }
      continue
    }
    set wanted {sg13g2_tielo sg13g2_tiehi}
    if {$flop} { set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}] }
    set tie [expr {$output eq "NULL" ? "" : [[$output getInst] getName]}]
    if {$tie eq "" || ![string match spare_${group}_tie* $tie] || [[[$output getInst] getMaster] getName] ni $wanted} {
      miss inputs "$name/$pin is on [$net getName], not tied by [join $wanted { or }] of group $group"
    }
  }
  foreach output [signal_pins $inst OUTPUT] {
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$others} {
      set plural [expr {$others == 1 ? "" : "s"}]
      miss [expr {$flop ? "chains" : "outputs"}] "$name/[[$output getMTerm] getName] is not open: [$net getName] reaches $others other pin$plural"
    }
  }

  # scan chains: nothing shifts into a spare flop
  if {$flop} {
    set net [[$inst findITerm SCD] getNet]
    set source [expr {$net eq "NULL" ? "NULL" : [data_source $net]}]
    if {[string match scan_in* $source]} {
      miss chains "$name/SCD is fed from the port $source"
    } elseif {[string match *odb* $source] && [register [$source getInst]]} {
      miss chains "$name/SCD is fed from [[$source getInst] getName]/[[$source getMTerm] getName]"
    }
  }
}

# placement: as at global placement, and fixed
set reference [odb::dbDatabase_create]
odb::read_db $reference $reference_path
set reference_count 0
foreach old [[[$reference getChip] getBlock] getInsts] {
  set name [$old getName]
  if {![string match spare_* $name]} continue
  incr reference_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss placement "$name of the reference is missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$old getMaster] getName] ne $master} { miss placement "$name is a $master, not a [[$old getMaster] getName]" }
  lassign [$old getLocation] old_x old_y
  lassign [$inst getLocation] x y
  if {$x != $old_x || $y != $old_y} {
    miss placement [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name \
      [microns $old_x] [microns $old_y] [microns $x] [microns $y]]
  }
  if {[$old getOrient] ne [$inst getOrient]} { miss placement "$name turned from [$old getOrient] to [$inst getOrient]" }
}
if {!$reference_count} { miss placement "the reference $reference_path holds no spare" }
foreach name [dict keys $spare_names] {
  set inst [$block findInst $name]
  if {[[[$reference getChip] getBlock] findInst $name] eq "NULL"} { miss placement "$name is not in the reference" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { miss placement "$name is [$inst getPlacementStatus], not fixed" }
}
odb::dbDatabase_destroy $reference

# keep: every spare gate and tie, and each tie's output net, is dont_touch, so that no repair sizes,
# buffers or removes it; a spare flop is not, since a dont_touch flop stops the clock-tree builder.
# A used spare is left out, because the mapping clears dont_touch to reconnect it.
set kept 0
foreach name [dict keys $spare_names] {
  if {[dict exists $used $name]} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    if {[$inst isDoNotTouch]} { miss keep "$name is a dont_touch flop" }
    continue
  }
  if {![$inst isDoNotTouch]} {
    miss keep "$name is not dont_touch"
    continue
  }
  incr kept
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [signal_pins $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch]} { miss keep "tie net [$net getName] of $name is not dont_touch" }
    }
  }
}
puts "spares: $kept spare gates and ties dont_touch"

# nets that an ECO may tap, with room under the fanout limit
set fanout_limit 8
proc tree_nets {nets follow} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach load [loads $net] {
      set inst [$load getInst]
      set kind [cell_kind $inst]
      set pin [[$load getMTerm] getName]
      if {$kind in $follow && ($kind ne "mux" || $pin ne "S")} {
        foreach output [signal_pins $inst OUTPUT] { lappend nets [$output getNet] }
      }
    }
  }
  return [dict values $found]
}
proc with_room {nets pin} {
  set open {}
  foreach net $nets {
    set pins [loads $net]
    if {[llength $pins] >= $::fanout_limit} continue
    if {$pin ne ""} {
      set reaches 0
      foreach load $pins {
        if {[[$load getMTerm] getName] eq $pin && [register [$load getInst]]} { set reaches 1 }
      }
      if {!$reaches} continue
    }
    lappend open $net
  }
  return $open
}

# ungated clk leaves: from the port through buffers and inverters to register clock pins
set clock_nets [tree_nets [list [[$block findBTerm clk] getNet]] {buffer inverter}]
set clock_open [with_room $clock_nets CLK]

# core reset: from the synchronizer's flops through buffers and its test bypass mux to RESET_B pins
set reset_roots {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]] && [register $inst]} {
    lappend reset_roots [[$inst findITerm Q] getNet]
  }
}
set reset_nets [tree_nets $reset_roots {buffer mux}]
set reset_open [with_room $reset_nets RESET_B]

# scan_en: the port net and the buffers below it
set scan_enable [$block findBTerm scan_en]
set scan_nets [expr {$scan_enable eq "NULL" ? {} : [tree_nets [list [$scan_enable getNet]] {buffer}]}]
set scan_open [with_room $scan_nets ""]

puts "spares: nets with room under $fanout_limit loads: [llength $clock_open] of [llength $clock_nets] ungated clk nets,\
[llength $reset_open] of [llength $reset_nets] core reset nets, [llength $scan_open] of [llength $scan_nets] scan_en nets"

# used flops: the clock on a leaf net of the ungated clk branch within the fanout limit, the reset on
# the core reset tree that resets u_regs
if {[llength $used_flops]} {
  set clock_names [lmap net $clock_nets { $net getName }]
  set reset_names [lmap net $reset_nets { $net getName }]
  set resets_regs 0
  foreach net $reset_nets {
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[string match u_regs.* [$inst getName]] && [[$load getMTerm] getName] eq "RESET_B" && [register $inst]} {
        set resets_regs 1
      }
    }
  }
  if {!$resets_regs} { miss used "the core reset tree resets no flop of u_regs" }
}

# A leaf drives register clock pins and dummy loads alone, as in the trunk rule.
foreach inst $used_flops {
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  set sinks [expr {$clock eq "NULL" ? {} : [loads $clock]}]
  set others 0
  set drives 0
  foreach load $sinks {
    set sink [$load getInst]
    if {[[$load getMTerm] getName] eq "CLK" && [register $sink]} {
      if {$sink ne $inst} { incr others }
      continue
    }
    if {[[$sink getMaster] isBlock]} continue
    foreach output [signal_pins $sink OUTPUT] {
      if {[$output getNet] ne "NULL"} { incr drives }
    }
  }
  if {[net_name $clock] ni $clock_names} {
    miss used "$name/CLK is on [net_name $clock], not on the ungated clk branch"
  } elseif {!$others || $drives} {
    miss used "$name/CLK is on [net_name $clock], which is no leaf net"
  } elseif {[llength $sinks] > $fanout_limit} {
    miss used "$name/CLK is on [net_name $clock], which drives [llength $sinks] pins, over $fanout_limit"
  }
  if {[net_name $reset] ni $reset_names} {
    miss used "$name/RESET_B is on [net_name $reset], not on the core reset tree"
  }
  puts "spares: used flop $name clocked by [net_name $clock] ([llength $sinks] loads), reset by [net_name $reset]"
}

proc pin_points {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName]
      }
    }
  }
  return $points
}
proc nearest_net {x y points} {
  set best {}
  foreach {px py name} $points {
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
  }
  return $best
}
set taps [dict create clk [pin_points $clock_open] reset [pin_points $reset_open] scan_en [pin_points $scan_open]]
dict for {kind points} $taps {
  if {![llength $points]} { miss taps "no $kind net has room under $fanout_limit loads" }
}

# the spare map
set map_path $check_out/spare_map.csv
set fh [open $map_path w]
puts $fh "# written by scripts/checks/spares.tcl from $run/final.odb"
# With a list of used spares the map gains a last column, the role of each used spare.
puts $fh "name,cell,group,x_um,y_um,orientation[expr {$used_path eq {} ? {} : {,use}}]"
foreach name [lsort [dict keys $spare_names]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set line [format "%s,%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] [dict get $spare_names $name] \
    [microns $x] [microns $y] [$inst getOrient]]
  if {$used_path ne ""} {
    append line , [expr {[dict exists $used $name] ? [lindex [dict get $used $name] 1] : ""}]
  }
  puts $fh $line
}
close $fh

set islands_path $check_out/spare_islands.csv
set fh [open $islands_path w]
puts $fh "# written by scripts/checks/spares.tcl from $run/final.odb"
puts $fh "group,x_um,y_um,cells,clk_um,clk_net,reset_um,reset_net,scan_en_um,scan_en_net"
set worst_tap {}
foreach group [concat $islands $channel_groups] {
  lassign [dict get $centers $group] x y
  set fields [list $group [format %.3f [microns $x]] [format %.3f [microns $y]] [llength [dict get $groups $group]]]
  dict for {kind points} $taps {
    set best [nearest_net $x $y $points]
    if {$best eq ""} {
      lappend fields none none
      continue
    }
    lassign $best distance net
    lappend fields [format %.1f [microns $distance]] $net
    if {![dict exists $worst_tap $kind] || $distance > [lindex [dict get $worst_tap $kind] 0]} {
      dict set worst_tap $kind [list $distance $group $net]
    }
  }
  puts $fh [join $fields ,]
}
close $fh
if {[dict size $worst_tap]} {
  puts "spares: worst distance to a net with room: [join [lmap {kind entry} $worst_tap {
    format {%s %.1f um (%s, %s)} $kind [microns [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2] }] {, }]"
}
puts "spares: $flop_count spare flops, map in $map_path and $islands_path"
if {$used_path ne ""} {
  puts "spares: [dict size $used] used spares ([llength $used_flops] flops) checked against $used_path"
}

# Access points. Every signal pin of a spare keeps a spot over its Metal1 where a Via1 with its Metal1 and
# Metal2 enclosures keeps spacing to every shape of another net: wires, special wires, other pins, cell
# obstructions and routing obstructions. Shapes of the pin's own net count as free, because a metal-only
# change rips a tie wire before it uses the pin.
set tech [ord::get_db_tech]
set metal1 [$tech findRoutingLayer 1]
set cut_layer [$metal1 getUpperLayer]
set metal2 [$cut_layer getUpperLayer]
set cut_half 0
foreach via [$tech getVias] {
  set cuts [lsearch -all -exact [lmap box [$via getBoxes] { $box getTechLayer }] $cut_layer]
  if {![$via isDefault] || [llength $cuts] != 1} continue
  set box [lindex [$via getBoxes] [lindex $cuts 0]]
  set cut_half [expr {([$box xMax] - [$box xMin]) / 2}]
  break
}
set enclosures [dict create $metal1 {} $metal2 {}]
foreach rule [$cut_layer getTechLayerCutEnclosureRules] {
  set layer [expr {[$rule isAbove] ? $metal2 : $metal1}]
  set first [expr {$cut_half + [$rule getFirstOverhang]}]
  set second [expr {$cut_half + [$rule getSecondOverhang]}]
  dict lappend enclosures $layer [list $first $second] [list $second $first]
}
set cut_spacing [$cut_layer getSpacing]
set reach [expr {$cut_half + $cut_spacing}]
dict for {layer halves} $enclosures {
  if {![llength $halves]} continue
  set widest [tcl::mathfunc::max {*}[concat {*}$halves]]
  set reach [expr {max($reach, $widest + [$layer getSpacing 100000000 100000000])}]
}
if {!$cut_half || ![llength [dict get $enclosures $metal1]] || ![llength [dict get $enclosures $metal2]]} {
  puts "spares: FAIL the technology gives no [$cut_layer getName] cut or enclosure"
  exit 1
}
proc sizes {layer} {
  set boxes [lmap halves [dict get $::enclosures $layer] {
    format %.3fx%.3f [microns [expr {2 * [lindex $halves 0]}]] [microns [expr {2 * [lindex $halves 1]}]] }]
  return "[$layer getName] enclosures [join $boxes {, }] um, spacing [format %.3f [microns [$layer getSpacing]]] um"
}
puts [format "spares: access rules: %s cut %.3f um, spacing %.3f um; %s; %s" [$cut_layer getName] \
  [microns [expr {2 * $cut_half}]] [microns $cut_spacing] [sizes $metal1] [sizes $metal2]]

# spare pins and the 20 um bins around them
set bin_size 20000
set access_pins {}
set wanted {}
foreach name [lsort [dict keys $spare_names]] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend access_pins $iterm
    set box [$iterm getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bin_size}]} {$x <= ([$box xMax] + $reach) / $bin_size} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $bin_size}]} {$y <= ([$box yMax] + $reach) / $bin_size} {incr y} {
        dict set wanted $x,$y {}
      }
    }
  }
}

# Metal1, cut and Metal2 shapes near spare pins, each {layer owner net x1 y1 x2 y2}: owner names a pin
# for pin shapes, net is empty for shapes of no net
set near_shapes $wanted
proc add_shape {layer owner net x1 y1 x2 y2} {
  if {$layer ni [list $::metal1 $::cut_layer $::metal2]} return
  for {set x [expr {$x1 / $::bin_size}]} {$x <= $x2 / $::bin_size} {incr x} {
    for {set y [expr {$y1 / $::bin_size}]} {$y <= $y2 / $::bin_size} {incr y} {
      if {[dict exists $::near_shapes $x,$y]} { dict lappend ::near_shapes $x,$y [list $layer $owner $net $x1 $y1 $x2 $y2] }
    }
  }
}
proc add_via {via x y owner net} {
  foreach box [$via getBoxes] {
    add_shape [$box getTechLayer] $owner $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
      if {[llength $shape] == 5} {
        lassign $shape layer x1 y1 x2 y2
        add_shape $layer "" $name $x1 $y1 $x2 $y2
        continue
      }
      lassign $shape via x y
      set outline [$via getBBox]
      add_via $via [expr {$x - [$outline xMin]}] [expr {$y - [$outline yMin]}] "" $name
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        add_shape [$box getTechLayer] "" $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      add_via $via {*}[$box getViaXY] "" $name
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_shape [$box getTechLayer] "" $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
# a master's box where the instance places it (dbTransform's apply takes no box from Tcl)
proc placed_box {transform x1 y1 x2 y2} {
  lassign [$transform getOffset] dx dy
  switch [$transform getOrient] {
    R0 { set corners [list $x1 $y1 $x2 $y2] }
    R90 { set corners [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
    R180 { set corners [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
    R270 { set corners [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
    MY { set corners [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
    MX { set corners [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    MYR90 { set corners [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
    MXR90 { set corners [list $y1 $x1 $y2 $x2] }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set x [expr {[$box xMin] / $bin_size}]} {!$near && $x <= [$box xMax] / $bin_size} {incr x} {
    for {set y [expr {[$box yMin] / $bin_size}]} {!$near && $y <= [$box yMax] / $bin_size} {incr y} {
      set near [dict exists $wanted $x,$y]
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set owner [$inst getName]/[[$iterm getMTerm] getName]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      add_shape $layer $owner $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction isVia]} continue
    add_shape [$obstruction getTechLayer] [$inst getName]/OBS "" \
      {*}[placed_box [$inst getTransform] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_shape [$box getTechLayer] "" "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the shapes that a Via1 on this pin must keep its spacing to
proc blocking_shapes {iterm} {
  set owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  set box [$iterm getBBox]
  set found {}
  for {set x [expr {([$box xMin] - $::reach) / $::bin_size}]} {$x <= ([$box xMax] + $::reach) / $::bin_size} {incr x} {
    for {set y [expr {([$box yMin] - $::reach) / $::bin_size}]} {$y <= ([$box yMax] + $::reach) / $::bin_size} {incr y} {
      foreach shape [dict get $::near_shapes $x,$y] {
        lassign $shape layer shape_owner net x1 y1 x2 y2
        if {$shape_owner eq $owner || ($own ne "" && $net eq $own)} continue
        if {$x2 < [$box xMin] - $::reach || $x1 > [$box xMax] + $::reach ||
            $y2 < [$box yMin] - $::reach || $y1 > [$box yMax] + $::reach} continue
        lappend found [list $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  return [lsort -unique $found]
}

# whether a box of the given halves at (x, y) keeps the layer's spacing to every shape of that layer
proc keeps_spacing {layer halves x y shapes} {
  lassign $halves half_x half_y
  set x1 [expr {$x - $half_x}]
  set y1 [expr {$y - $half_y}]
  set x2 [expr {$x + $half_x}]
  set y2 [expr {$y + $half_y}]
  set own_width [expr {2 * min($half_x, $half_y)}]
  foreach shape $shapes {
    lassign $shape shape_layer other_x1 other_y1 other_x2 other_y2
    if {$shape_layer ne $layer} continue
    set dx [expr {max(0, $other_x1 - $x2, $x1 - $other_x2)}]
    set dy [expr {max(0, $other_y1 - $y2, $y1 - $other_y2)}]
    if {$layer eq $::cut_layer} {
      set spacing $::cut_spacing
    } else {
      set width [expr {max($own_width, min($other_x2 - $other_x1, $other_y2 - $other_y1))}]
      set run [expr {max(min($x2, $other_x2) - max($x1, $other_x1), min($y2, $other_y2) - max($y1, $other_y1), 0)}]
      set spacing [$layer getSpacing $width $run]
    }
    if {$dx * $dx + $dy * $dy < $spacing * $spacing} { return 0 }
  }
  return 1
}

proc fits {x y shapes} {
  if {![keeps_spacing $::cut_layer [list $::cut_half $::cut_half] $x $y $shapes]} { return 0 }
  foreach layer [list $::metal1 $::metal2] {
    set fitted 0
    foreach halves [dict get $::enclosures $layer] {
      if {[keeps_spacing $layer $halves $x $y $shapes]} {
        set fitted 1
        break
      }
    }
    if {!$fitted} { return 0 }
  }
  return 1
}

# Cut positions tried on each Metal1 shape of the pin: its middle, its ends, and every position at which
# an enclosure or the cut just keeps its spacing to a nearby shape; where none of these fits, no position
# fits, diagonal spacing aside.
proc has_access_point {iterm} {
  set shapes [blocking_shapes $iterm]
  set grid [$::tech getManufacturingGrid]
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {$layer ne $::metal1} continue
    set low_x [expr {[$rect xMin] + $::cut_half}]
    set high_x [expr {[$rect xMax] - $::cut_half}]
    set low_y [expr {[$rect yMin] + $::cut_half}]
    set high_y [expr {[$rect yMax] - $::cut_half}]
    if {$low_x > $high_x || $low_y > $high_y} continue
    set xs [list [expr {($low_x + $high_x) / 2 / $grid * $grid}] $low_x $high_x]
    set ys [list [expr {($low_y + $high_y) / 2 / $grid * $grid}] $low_y $high_y]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq $::cut_layer} {
        set offsets [list [expr {$::cut_half + $::cut_spacing}]]
      } else {
        set offsets {}
        foreach halves [dict get $::enclosures $layer] {
          foreach spacing [list [$layer getSpacing] [$layer getSpacing 100000000 100000000]] {
            lappend offsets [expr {[lindex $halves 0] + $spacing}] [expr {[lindex $halves 1] + $spacing}]
          }
        }
      }
      foreach offset [lsort -unique $offsets] {
        foreach x [list [expr {$x1 - $offset}] [expr {$x2 + $offset}]] {
          if {$x >= $low_x && $x <= $high_x} { lappend xs $x }
        }
        foreach y [list [expr {$y1 - $offset}] [expr {$y2 + $offset}]] {
          if {$y >= $low_y && $y <= $high_y} { lappend ys $y }
        }
      }
    }
    foreach x [lsort -unique -integer $xs] {
      foreach y [lsort -unique -integer $ys] {
        if {[fits $x $y $shapes]} { return 1 }
      }
    }
  }
  return 0
}

set access_misses {}
foreach iterm $access_pins {
  if {[has_access_point $iterm]} continue
  set net [$iterm getNet]
  set kind [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? "open" : "on [$net getName]"}]
  lappend access_misses "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind)"
}
set open_misses [llength [lsearch -all $access_misses *(open)]]
puts "spares: access points checked on [llength $access_pins] spare pins, [llength $access_misses] without one\
($open_misses open, [expr {[llength $access_misses] - $open_misses}] on a net)"
foreach entry $access_misses {
  puts "spares: no access point at $entry"
}
if {[llength $access_misses]} {
  incr misses [llength $access_misses]
  dict incr shown access 0
}

dict for {topic count} $shown {
  if {$count > 5} { puts "spares: [expr {$count - 5}] more misses of $topic" }
}
if {$misses} {
  puts "spares: FAIL $misses misses ([join [dict keys $shown] {, }])"
  exit 1
}
puts "spares: PASS"
