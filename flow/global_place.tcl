source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
load_stage pdn

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_halo [expr {10 * $units}]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pin channels: a facing pair of macros in one column with more than 60 um between them
set channels {}
set stacked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend stacked [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
}
set stacked [lsort -integer -index 1 [lsort -integer -index 2 $stacked]]
for {set index 1} {$index < [llength $stacked]} {incr index} {
  lassign [lindex $stacked [expr {$index - 1}]] lower lower_x
  lassign [lindex $stacked $index] upper upper_x
  set bottom [[$lower getBBox] yMax]
  set top [[$upper getBBox] yMin]
  if {$lower_x == $upper_x && $top - $bottom > 60 * $units} {
    lappend channels [list $lower $upper $bottom $top]
  }
}

# rows of a channel from the given macro's pin edge inwards, with the edge's y
proc channel_rows {channel macro} {
  global block macro_halo
  lassign $channel lower upper bottom top
  set box [$macro getBBox]
  set middle [expr {($bottom + $top) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} continue
    if {[$row_box xMin] > [$box xMin] + $macro_halo || [$row_box xMax] < [$box xMax]} continue
    set center [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {$macro eq $lower && $center > $middle} continue
    if {$macro eq $upper && $center < $middle} continue
    lappend rows [list [$row_box yMin] [$row getOrient] [expr {abs($center - ($macro eq $lower ? $bottom : $top))}]]
  }
  return [lsort -integer -index 2 $rows]
}

# macro-side cells
# Each macro's read-data capture flops and the last driver of each of its inputs stand in its own
# channel next to the pin, so that no macro pin drives or is driven over more than about 100 um.
# A flop that feeds only pins of one channel is moved there; any other input net gets a repeater
# for each channel that it reaches. Both are held while the rest is placed, and legalized with it.
set side_density 0.5
set repeater_master [[ord::get_db] findMaster sg13g2_buf_2]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set core [$block getCoreArea]
set held {}
set input_pins {A_DIN A_BM A_ADDR A_WEN A_REN A_MEN}
set cluster_span [expr {100 * $units}]
set mouth_reach [expr {150 * $units}]
set diode_reach [expr {300 * $units}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set fanout_limit 8

proc snap {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}

set channel_index 0
foreach channel $channels {
  lassign $channel lower upper bottom top
  incr channel_index

  # read data: each capture flop in its macro's half of the channel, in the row nearest the pin
  # that leaves it within reach of the pin's x
  set flops 0
  foreach macro [list $lower $upper] {
    set wanted {}
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
          lappend wanted [list [$load getInst] [lindex [pin_center $iterm] 0]]
        }
      }
    }
    set rows [channel_rows $channel $macro]
    set row_end [lrepeat [llength $rows] [$core xMin]]
    foreach flop [lsort -integer -index 1 $wanted] {
      lassign $flop inst pin_x
      set width [[$inst getMaster] getWidth]
      set target [snap [expr {$pin_x - $width / 2}]]
      set best {}
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set x [expr {max($target, [lindex $row_end $index])}]
        set cost [expr {$x - $target + [lindex $rows $index 2]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
      }
      lassign $best cost index x
      lassign [lindex $rows $index] y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lset row_end $index [snap [expr {$x + round($width / $side_density) + $site_width - 1}]]
      lappend held $inst
      incr flops
    }
  }

  # inputs: the pins of each net in this channel, ties and clocks aside
  set groups {}
  foreach macro [list $lower $upper] {
    foreach iterm [$macro getITerms] {
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      set net [$iterm getNet]
      if {$pin ni $input_pins || $net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      dict lappend groups [$net getName] $iterm
    }
  }
  set moved 0
  set added 0
  set feeds {}
  dict for {name net_pins} $groups {
    set net [$block findNet $name]

    # Pins of one net more than 100 um apart (the two halves of a frame word) get a repeater each, and
    # a repeater takes at most eight pins, the fanout limit: a byte mask shared by two banks has 16.
    set clusters {}
    set start 0
    foreach item [lsort -integer -index 1 [lmap iterm $net_pins { list $iterm [lindex [pin_center $iterm] 0] }]] {
      lassign $item iterm x
      if {![llength $clusters] || $x - $start > $cluster_span || [llength [lindex $clusters end]] == $fanout_limit} {
        lappend clusters {}
        set start $x
      }
      lset clusters end [concat [lindex $clusters end] [list $iterm]]
    }

    foreach pins $clusters {
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [pin_center $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {min(max($y / [llength $pins], $bottom + $macro_halo), $top - $macro_halo - [$site getHeight])}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] && $loads == [llength $pins]
          && [[$driver getInst] getPlacementStatus] ne "FIRM"} {
        set inst [$driver getInst]
        incr moved
      } else {
        set inst [odb::dbInst_create $block $repeater_master channel${channel_index}_repeater_$added]
        set output [odb::dbNet_create $block channel${channel_index}_repeater_net_$added]
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        dict lappend feeds $name $inst
        incr added
      }
      set row_y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
      $inst setLocation [snap [expr {$x - [[$inst getMaster] getWidth] / 2}]] $row_y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  # Mouth repeaters. A channel opens only at its core end, and the macros block Metal1 to Metal4, so a
  # net that reaches repeaters in two channels, or one deep in a channel from outside it, routes round
  # through the mouths: a mosaic write-data net estimated at 830 um was routed over 2,450 um, and the
  # layout of record missed the slew limit by up to 1.2 ns on such nets. Each net that feeds repeaters
  # deep in this channel therefore enters it through one repeater of its own at the mouth, so that
  # every wire that placement and repair estimate runs where the router can lay it: along the channel,
  # or in the core between the mouths.
  set box [$lower getBBox]
  set west [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
  set mouth_x [expr {$west ? [$box xMax] : [$box xMin]}]
  set mouth_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} continue
    if {[$row_box xMin] > $mouth_x || [$row_box xMax] < $mouth_x} continue
    lappend mouth_rows [list [$row_box yMin] [$row getOrient]]
  }
  set mouth_rows [lsort -integer -index 0 -unique $mouth_rows]
  set row_cursor [dict create]
  set mouths 0
  set diodes 0
  dict for {name deep} $feeds {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "FIRM"} continue
    set y 0
    set far 0
    foreach inst $deep {
      lassign [$inst getLocation] x inst_y
      set y [expr {$y + $inst_y}]
      if {abs($x - $mouth_x) > $mouth_reach} { set far 1 }
    }
    if {!$far} continue
    set y [expr {$y / [llength $deep]}]
    set best {}
    foreach row $mouth_rows {
      set distance [expr {abs([lindex $row 0] - $y)}]
      set used [expr {[dict exists $row_cursor [lindex $row 0]] ? [dict get $row_cursor [lindex $row 0]] : 0}]
      set cost [expr {$distance + 4 * $used}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost {*}$row] }
    }
    lassign $best cost row_y orient
    set width [$repeater_master getWidth]
    set used [expr {[dict exists $row_cursor $row_y] ? [dict get $row_cursor $row_y] : 0}]
    set offset [expr {$macro_halo + $used}]
    set x [snap [expr {$west ? $mouth_x - $offset - $width : $mouth_x + $offset}]]
    dict set row_cursor $row_y [expr {$used + 2 * $width}]
    set inst [odb::dbInst_create $block $repeater_master channel${channel_index}_mouth_$mouths]
    set output [odb::dbNet_create $block channel${channel_index}_mouth_net_$mouths]
    foreach repeater $deep {
      set input [$repeater findITerm A]
      $input disconnect
      $input connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr mouths

    # A repeater deep in the channel ends a mouth net that runs along the channel on Metal3 alone, and
    # its small gate broke the antenna ratio on such nets after the route stage's last antenna round
    # (10 nets of 396 to 765 um in release 1.2, each round's new diodes rerouting others). So each
    # repeater beyond the diode reach gets its diode here, beside its input, as a channel cell.
    foreach repeater $deep {
      lassign [$repeater getLocation] repeater_x repeater_y
      if {abs($repeater_x - $x) + abs($repeater_y - $row_y) <= $diode_reach} continue
      set diode [odb::dbInst_create $block $diode_master channel${channel_index}_diode_$diodes]
      [$diode findITerm A] connect $output
      $diode setOrient [$repeater getOrient]
      $diode setLocation [expr {$repeater_x - [$diode_master getWidth]}] $repeater_y
      $diode setPlacementStatus FIRM
      lappend held $diode
      incr diodes
    }
  }
  puts "global_place: [$lower getName] and [$upper getName]: $flops capture flops, $moved input flops, $added repeaters, $mouths mouth repeaters, $diodes diodes"
}
global_connect

# the placer's routability estimate uses the same layer adjustment as a first global route
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The channels take only their own cells while the rest is placed. With the density cap alone the
# placer put logic fed from one channel in the next (a mosaic write-data inverter in one channel drove
# the other's repeaters round the macro), since its wire estimate does not see the macros. The hard
# blockages go again before legalization, which would fail on the held cells under them (DPL-0036).
set channel_blocks {}
foreach channel $channels {
  lassign $channel lower upper bottom top
  set box [$lower getBBox]
  lappend channel_blocks [odb::dbBlockage_create $block [$box xMin] [expr {$bottom + $macro_halo}] \
                                                          [$box xMax] [expr {$top - $macro_halo}]]
}

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

foreach blockage $channel_blocks {
  odb::dbBlockage_destroy $blockage
}

# free cells that the placer left in the macro columns
lassign [column_boxes $macro_halo] west_column east_column
set in_columns 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
  lassign [cell_center $inst] x y
  if {[inside $west_column $x $y] || [inside $east_column $x $y]} { incr in_columns }
}
puts "global_place: $in_columns free cells in the macro columns after global placement"

# ties
# Each tie serves at most eight loads within one 40 um square, so that no tie net runs along a
# macro edge or from one channel to another. A tie that drives a port keeps it.
set bin [expr {40 * $units}]
foreach {master_name output_name} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set master [[ord::get_db] findMaster $master_name]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $output_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [pin_center $iterm] x y
      dict lappend groups [expr {$x / $bin}],[expr {$y / $bin}] [list $iterm $x $y]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set count 0
  dict for {key members} $groups {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set group [lrange $members $first [expr {$first + 7}]]
      set tie [odb::dbInst_create $block $master ${master_name}_$count]
      set net [odb::dbNet_create $block ${master_name}_net_$count]
      [$tie findITerm $output_name] connect $net
      set x 0
      set y 0
      foreach member $group {
        [lindex $member 0] connect $net
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      $tie setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr count
    }
  }
  puts "global_place: $count ${master_name} cells"
}

stitch_scan_chains $out/sync_flops.txt

# Spares after the chains, so that no spare flop is stitched, and with the channel cells still held,
# so that the channel groups go round them. The channel cells are then released to legalization.
source [file join $flow_dir spares.tcl]
insert_spares
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# supplies of the cells that timing-driven placement, stitching, the ties and the spares added
global_connect

estimate_parasitics -placement
report_worst_slack -max
save_stage global
