source [file join [file dirname [info script]] scan.tcl]

set spare_island_cells {
  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  and2 sg13g2_and2_1  or2 sg13g2_or2_1  xnor2 sg13g2_xnor2_1
  mux2 sg13g2_mux2_1  inv_0 sg13g2_inv_1  inv_1 sg13g2_inv_1  buf4 sg13g2_buf_4  buf8 sg13g2_buf_8
  delay sg13g2_dlygate4sd3_1  flop_0 sg13g2_sdfrbpq_1  flop_1 sg13g2_sdfrbpq_1
}
set spare_channel_cells {
  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  mux2 sg13g2_mux2_1  inv_0 sg13g2_inv_1  inv_1 sg13g2_inv_1
  buf4 sg13g2_buf_4  buf8 sg13g2_buf_8  delay sg13g2_dlygate4sd3_1
}
# a group's cells and its ties, {kind master ...}; a tie drives at most eight inputs, the fanout limit
proc spare_content {cells} {
  set low 0
  set high 0
  foreach {kind name} $cells {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "RESET_B"} { incr high } else { incr low }
    }
  }
  for {set index 0} {$index < ($low + 7) / 8} {incr index} { lappend cells tielo_$index sg13g2_tielo }
  for {set index 0} {$index < ($high + 7) / 8} {incr index} { lappend cells tiehi_$index sg13g2_tiehi }
  return $cells
}

# the kinds of a group split over two rows of about equal width, and the wider row's width
proc spare_rows {content} {
  set sized {}
  foreach {kind name} $content {
    lappend sized [list [[[ord::get_db] findMaster $name] getWidth] $kind]
  }
  set rows {{} {}}
  set widths {0 0}
  foreach item [lsort -integer -decreasing -index 0 $sized] {
    lassign $item width kind
    set row [expr {[lindex $widths 1] < [lindex $widths 0]}]
    lset widths $row [expr {[lindex $widths $row] + $width}]
    lset rows $row [linsert [lindex $rows $row] end $kind]
  }
  return [list {*}$rows [tcl::mathfunc::max {*}$widths]]
}

# row pairs {lower upper x1 x2}: two abutting rows and a stretch of both that the boxes leave free
proc spare_spans {boxes} {
  set block [ord::get_db_block]
  set by_bottom {}
  foreach row [$block getRows] { dict lappend by_bottom [[$row getBBox] yMin] $row }
  set spans {}
  foreach lower [$block getRows] {
    set lower_box [$lower getBBox]
    if {![dict exists $by_bottom [$lower_box yMax]]} continue
    foreach upper [dict get $by_bottom [$lower_box yMax]] {
      set upper_box [$upper getBBox]
      set pieces [list [list [expr {max([$lower_box xMin], [$upper_box xMin])}] [expr {min([$lower_box xMax], [$upper_box xMax])}]]]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y2 <= [$lower_box yMin] || $y1 >= [$upper_box yMax]} continue
        set cut {}
        foreach piece $pieces {
          lassign $piece start end
          if {$start < $x1} { lappend cut [list $start [expr {min($end, $x1)}]] }
          if {$end > $x2} { lappend cut [list [expr {max($start, $x2)}] $end] }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        if {[lindex $piece 1] > [lindex $piece 0]} { lappend spans [list $lower $upper {*}$piece] }
      }
    }
  }
  return $spans
}

# The free spot nearest (x, y) for a group of the given width, {cost lower upper left} or nothing when
# none lies within limit. Candidate left edges are the target and both sides of every taken stretch
# nearby, each snapped down and up to the site grid.
proc spare_spot {width x y spans taken limit} {
  set best {}
  foreach span $spans {
    lassign $span lower upper x1 x2
    set dy [expr {abs([[$upper getBBox] yMin] - $y)}]
    if {$dy > $limit || ($best ne "" && $dy >= [lindex $best 0])} continue
    set site_width [[$lower getSite] getWidth]
    set origin [lindex [$lower getOrigin] 0]
    if {([lindex [$upper getOrigin] 0] - $origin) % $site_width} continue
    set near {}
    foreach row [list $lower $upper] {
      foreach stretch [dict get $taken [$row getName]] {
        lassign $stretch start end
        if {$end < $x - $limit - $width || $start > $x + $limit + $width} continue
        lappend near $stretch
      }
    }
    set candidates [list [expr {$x - $width / 2}]]
    foreach stretch $near { lappend candidates [lindex $stretch 1] [expr {[lindex $stretch 0] - $width}] }
    foreach raw $candidates {
      set step [expr {int(floor(double($raw - $origin) / $site_width))}]
      foreach left [list [expr {$origin + $step * $site_width}] [expr {$origin + ($step + 1) * $site_width}]] {
        set left [expr {max($x1, min($x2 - $width, $left))}]
        if {$left < $x1 || ($left - $origin) % $site_width} continue
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$cost > $limit || ($best ne "" && $cost >= [lindex $best 0])} continue
        set free 1
        foreach stretch $near {
          if {$left < [lindex $stretch 1] && [lindex $stretch 0] < $left + $width} {
            set free 0
            break
          }
        }
        if {$free} { set best [list $cost $lower $upper $left] }
      }
    }
  }
  return $best
}

# Creates a group's cells and ties and sets them down abutted at the spot, in the rows' orientation.
# Every input goes to a tie of the group (low, but a flop's reset high) and every output stays open.
proc spare_group {group content rows spot} {
  set block [ord::get_db_block]
  lassign $spot cost lower upper left
  set insts {}
  foreach {kind name} $content {
    dict set insts $kind [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${group}_$kind]
  }

  set low {}
  set high {}
  dict for {kind inst} $insts {
    if {[string match tie* $kind]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "RESET_B"} { lappend high $iterm } else { lappend low $iterm }
    }
  }
  foreach {level pins output} [list lo $low L_LO hi $high L_HI] {
    for {set index 0} {$index * 8 < [llength $pins]} {incr index} {
      set net [odb::dbNet_create $block spare_${group}_${level}_$index]
      [[dict get $insts tie${level}_$index] findITerm $output] connect $net
      foreach iterm [lrange $pins [expr {$index * 8}] [expr {$index * 8 + 7}]] { $iterm connect $net }
    }
  }

  foreach row [list $lower $upper] kinds [lrange $rows 0 1] {
    set x $left
    foreach kind $kinds {
      set inst [dict get $insts $kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  return [dict values $insts]
}

# Spare cells after global placement: logic islands on a staggered lattice over the standard-cell area
# and a group in the middle of each pin channel. Expects the global placement database with the flow's
# constraints loaded. The pitch of 195 um gives 54 islands, 1.5% of the cell area, and a worst distance
# of about 212 um once the islands have moved to free spots, which leaves margin to the 250 um reach.
proc insert_spares {{pitch 195.0}} {
  global spare_island_cells spare_channel_cells
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string match spare_* [$object getName]]} { error "spares: [$object getName] exists before the spares" }
  }

  # pin channels, {name x1 y1 x2 y2}: west column north to south, then east
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  foreach side {west east} {
    set column {}
    foreach macro $macros {
      if {([lindex $macro 3] < $middle) == ($side eq "west")} { lappend column $macro }
    }
    set column [lsort -integer -decreasing -index 2 $column]
    for {set index 1} {$index < [llength $column]} {incr index} {
      lassign [lindex $column [expr {$index - 1}]] upper_name upper_x1 upper_y1
      lassign [lindex $column $index] lower_name lower_x1 lower_y1 lower_x2 lower_y2
      if {$upper_x1 == $lower_x1 && $upper_y1 - $lower_y2 > 60 * $units} {
        lappend channels [list $upper_name $lower_x1 $lower_y2 $lower_x2 $upper_y1]
      }
    }
  }
  if {[llength $channels] != 5} { error "spares: [llength $channels] pin channels found, not five" }

  # taken stretches of each row: fixed and firm cells, hard blockages
  set taken {}
  foreach row [$block getRows] { dict set taken [$row getName] {} }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cuts [lmap channel $channels { lrange $channel 1 4 }]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < [$row_box xMax] && $x2 > [$row_box xMin]} {
        dict lappend taken [$row getName] [list $x1 $x2]
      }
    }
  }

  # registers and their clock nets; clock gates are not registers
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock getNet] [clock_source $clock]]
  }

  set core_registers [lsearch -all -inline -index 3 -exact $registers clk]

  set island_content [spare_content $spare_island_cells]
  set island_rows [spare_rows $island_content]
  set island_width [lindex $island_rows 2]
  set island_spans [spare_spans $cuts]
  set pitch_dbu [expr {round($pitch * $units)}]

  # Islands. Lattice points stand two pitches apart along rows one pitch apart, every other row shifted
  # by a pitch, so that every point of the plane lies within one pitch (Manhattan) of a lattice point.
  # Each lattice point moves to the nearest free spot. One with none within three quarters of a pitch
  # (inside a macro column or off the core) is dropped, since its neighbours reach its share of rows.
  set islands {}
  set spares {}
  for {set row 0} {[$core yMin] + $row * $pitch_dbu < [$core yMax] + $pitch_dbu} {incr row} {
    set y [expr {[$core yMin] + $row * $pitch_dbu}]
    for {set column [expr {$row % 2}]} {[$core xMin] + $column * $pitch_dbu < [$core xMax] + $pitch_dbu} {incr column 2} {
      set x [expr {[$core xMin] + $column * $pitch_dbu}]
      set spot [spare_spot $island_width $x $y $island_spans $taken [expr {3 * $pitch_dbu / 4}]]
      if {$spot eq ""} continue
      set group [format i%02d [llength $islands]]
      set insts [spare_group $group $island_content $island_rows $spot]
      lappend spares {*}$insts
      lassign $spot cost lower upper left
      foreach row_object [list $lower $upper] {
        dict lappend taken [$row_object getName] [list $left [expr {$left + $island_width}]]
      }
      set center_x [expr {$left + $island_width / 2}]
      set center_y [[$upper getBBox] yMin]

      # The flops join the clock net that most of the 16 nearest core registers are on, so that the
      # tree gives them a leaf. Registers on reg_clk take no part: the bridge's gated reg_clk leaves
      # won the vote at one island once, and a spare flop there cannot serve a change on clk.
      set nearest [lsort -integer -index 0 [lmap register $core_registers {
        list [expr {abs([lindex $register 0] - $center_x) + abs([lindex $register 1] - $center_y)}] {*}[lrange $register 2 3]
      }]]
      set votes {}
      foreach register [lrange $nearest 0 15] {
        lassign $register distance net source
        dict incr votes $net
      }
      set chosen {}
      dict for {net count} $votes {
        if {$chosen eq "" || $count > [dict get $votes $chosen]} { set chosen $net }
      }
      if {$chosen eq ""} { error "spares: no clock net near island $group" }
      foreach inst $insts {
        if {[[$inst getMaster] isSequential]} { [$inst findITerm CLK] connect $chosen }
      }
      lappend islands [list $group $center_x $center_y [$chosen getName] [llength $insts]]
    }
  }
  if {![llength $islands]} { error "spares: no island found a spot" }

  # channel groups, in the middle of the channel's length and between its two macros' flop rows
  set channel_content [spare_content $spare_channel_cells]
  set channel_rows [spare_rows $channel_content]
  set channel_width [lindex $channel_rows 2]
  set all_spans [spare_spans {}]
  set groups {}
  set index 0
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    incr index
    set spans {}
    foreach span $all_spans {
      lassign $span lower upper start end
      if {[[$lower getBBox] yMin] < $y1 || [[$upper getBBox] yMax] > $y2 || $end <= $x1 || $start >= $x2} continue
      lappend spans [list $lower $upper [expr {max($start, $x1)}] [expr {min($end, $x2)}]]
    }
    set spot [spare_spot $channel_width [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $spans $taken [expr {$x2 - $x1}]]
    if {$spot eq ""} { error "spares: no free spot in the channel below $name" }
    set insts [spare_group c$index $channel_content $channel_rows $spot]
    lappend spares {*}$insts
    lassign $spot cost lower upper left
    foreach row_object [list $lower $upper] {
      dict lappend taken [$row_object getName] [list $left [expr {$left + $channel_width}]]
    }
    lappend groups [list c$index [expr {$left + $channel_width / 2}] [[$upper getBBox] yMin] $name [llength $insts]]
  }

  # Gates, ties and tie nets are dont_touch, set only after global_connect, which skips dont_touch
  # cells (ODB-0383). Flops are not, because a dont_touch flop stops the clock-tree builder (ODB-0370).
  global_connect
  foreach inst $spares {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }

  # area against every standard cell, fill aside
  set cell_area 0.0
  set spare_area 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      dict incr counts [$master getName]
    }
  }
  set share [expr {100 * $spare_area / $cell_area}]

  # reach: every 10 um of every row outside the channels, to the nearest island center
  set step [expr {10 * $units}]
  set worst {0}
  foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set by_height [lsort -integer -index 0 [lmap island $islands {
      list [expr {abs([lindex $island 2] - $y)}] [lindex $island 1] [lindex $island 0]
    }]]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
    lappend xs [$box xMax]
    foreach x $xs {
      set outside 1
      foreach channel $channels {
        lassign $channel name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set outside 0 }
      }
      if {!$outside} continue
      set nearest {}
      foreach island $by_height {
        lassign $island dy center_x group
        if {$nearest ne "" && $dy >= [lindex $nearest 0]} break
        set distance [expr {$dy + abs($x - $center_x)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $group] }
      }
      if {[lindex $nearest 0] > [lindex $worst 0]} { set worst [list {*}$nearest $x $y] }
    }
  }

  set micron [expr {double($units)}]
  puts [format "spares: %d islands at a pitch of %.0f um, %d cells each" [llength $islands] $pitch [lindex $islands 0 4]]
  foreach group $groups {
    lassign $group name x y below cells
    puts [format "spares: channel group %s below %s at (%.1f, %.1f), %d cells" $name $below [expr {$x / $micron}] [expr {$y / $micron}] $cells]
  }
  puts "spares: [tcl::mathop::+ {*}[dict values $counts]] cells: [join [lmap {master count} $counts { string cat "$count $master" }] {, }]"
  puts [format "spares: area %.1f um2 of %.1f um2 of standard cells, %.2f%%" $spare_area $cell_area $share]
  lassign $worst distance group x y
  puts [format "spares: worst distance %.1f um, from (%.1f, %.1f) to island %s, over the rows every 10 um" \
    [expr {$distance / $micron}] [expr {$x / $micron}] [expr {$y / $micron}] $group]
  foreach island $islands {
    lassign $island group x y clock
    puts [format "spares: island %s at (%.1f, %.1f), flops on %s" $group [expr {$x / $micron}] [expr {$y / $micron}] $clock]
  }

  set failures {}
  if {$share < 1.0 || $share > 2.0} { lappend failures [format "area %.2f%% is outside 1%% to 2%%" $share] }
  if {$distance / $micron > 250.0} {
    lappend failures [format "a row point lies %.1f um from every island, over 250 um" [expr {$distance / $micron}]]
  }
  if {[llength $failures]} { error "spares: [join $failures {, and }]" }
}
