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
set self_test_pins {A_BIST_DIN A_BIST_ADDR A_BIST_WEN A_BIST_REN A_BIST_MEN A_BIST_EN}
set input_pins [concat {A_DIN A_BM A_ADDR A_WEN A_REN A_MEN} $self_test_pins]
set cluster_span [expr {100 * $units}]
# the floorplan check's bound on the wire between a macro pin and its driver
set pin_reach [expr {120 * $units}]
set mouth_reach [expr {150 * $units}]
set diode_reach [expr {300 * $units}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set fanout_limit 8

proc snap {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}

# A net with a clock pin on it. The stage's own gated clocks have fewer pins than the channel net limit,
# and get neither a mouth repeater nor a pull on the stage cells.
set clock_pins {}
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::clock_pins $key]} {
      set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
      dict set ::clock_pins $key [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
    }
    if {[dict get $::clock_pins $key]} { return 1 }
  }
  return 0
}

# The self-test stage of a pair: the cells named under the channel stage that drives the pair's
# self-test pins, every gate whose loads all lie in the stage or on the pair's self-test pins, and every flop
# whose loads are those pins or gates that drive only them (the pin registers and the wrappers' enable
# gate, whatever synthesis named them).
proc stage_cells {macros} {
  global block self_test_pins channel_net_limit
  set prefixes {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      if {$pin ni $self_test_pins || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[regexp {^(.*\.u_mbist_channel[0-9]*)\.} [[$driver getInst] getName] -> prefix]} { dict set prefixes $prefix. 1 }
    }
  }
  if {![dict size $prefixes]} {
    error "global_place: no self-test channel stage drives the self-test pins of [lmap macro $macros {$macro getName}]"
  }
  set pins {}
  set queue {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      if {$pin ni $self_test_pins || [$iterm getNet] eq "NULL"} continue
      dict set pins $iterm 1
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} { lappend queue [$driver getInst] }
    }
  }
  set members {}
  set pin_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix [dict keys $prefixes] {
      if {[string first $prefix [$inst getName]] == 0 && [cell_kind $inst] in {flops logic buffers}} {
        dict set members $inst 1
        lappend queue $inst
      }
    }
  }
  set expanded {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {![dict exists $members $inst]} {
      set kind [cell_kind $inst]
      if {[[$inst getMaster] isBlock] || $kind ni {flops logic buffers}} continue
      set inside 1
      set on_pins 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
        foreach load [[$output getNet] getITerms] {
          if {$load eq $output} continue
          if {[dict exists $pins $load]} continue
          if {![dict exists $pin_gates [$load getInst]]} { set on_pins 0 }
          if {![dict exists $members [$load getInst]]} { set inside 0 }
        }
      }
      if {$kind eq "flops" ? !$on_pins : !$inside} continue
      dict set members $inst 1
      if {$on_pins && $kind ne "flops"} { dict set pin_gates $inst 1 }
    }
    if {[dict exists $expanded $inst]} continue
    dict set expanded $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $channel_net_limit
          || [clock_net $net]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend queue [$other getInst]
        }
      }
    }
  }
  return [dict keys $members]
}

# Free sites of the channel rows between x1 and x2, one string a row ('.' free, 'x' taken), with the
# spans given as {y x1 x2} taken.
proc channel_sites {rows x1 x2 taken} {
  global site_width site_origin site_row site_orient
  array unset site_row
  array unset site_orient
  set site_origin [snap [expr {$x1 + $site_width - 1}]]
  set count [expr {([snap $x2] - $site_origin) / $site_width}]
  foreach row $rows {
    lassign $row y orient
    set site_row($y) [string repeat . $count]
    set site_orient($y) $orient
  }
  foreach span $taken {
    lassign $span y start end
    if {![info exists site_row($y)]} continue
    set first [expr {max(0, ($start - $site_origin) / $site_width)}]
    set last [expr {min($count, ($end - $site_origin + $site_width - 1) / $site_width) - 1}]
    if {$last >= $first} {
      set site_row($y) [string replace $site_row($y) $first $last [string repeat x [expr {$last - $first + 1}]]]
    }
  }
}

# The free stretch of a given number of sites nearest to (x, y), the cost being the move along the row
# and the distance of the row from y. It is taken, and its x, row y and orientation returned; {} when
# no row has room.
proc fit {sites x y} {
  global site_width site_origin site_row site_orient
  set pattern [string repeat . $sites]
  set wanted [expr {max(0, ($x - $site_origin) / $site_width)}]
  set best {}
  foreach row_y [array names site_row] {
    set distance [expr {abs($row_y - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    set text $site_row($row_y)
    foreach start [list [string first $pattern $text $wanted] [string last $pattern $text [expr {$wanted + $sites - 1}]]] {
      if {$start < 0} continue
      set cost [expr {abs($start - $wanted) * $site_width + $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $start] }
    }
  }
  if {$best eq ""} { return {} }
  lassign $best cost row_y start
  set site_row($row_y) [string replace $site_row($row_y) $start [expr {$start + $sites - 1}] [string repeat x $sites]]
  return [list [expr {$site_origin + $start * $site_width}] $row_y $site_orient($row_y)]
}

# Stage cells without a place go where their placed neighbours pull them: each moves to the mean of its
# nets' centers (the net's other pins that are in the stage, or held or macro pins within the given box),
# fifty rounds over, from the middle of the box. Nets as wide as the clocks and resets before the tree
# are left out, and so are the cells held in other channels, which would pull a stage register that is
# fed from outside towards them.
proc pull_places {cells box} {
  global channel_net_limit
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set places {}
  foreach inst $cells { dict set places $inst [list $x $y] }
  set links {}
  foreach inst $cells {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $channel_net_limit
          || [clock_net $net]} continue
      set fixed_x 0
      set fixed_y 0
      set fixed 0
      set free {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $places $cell]} {
          lappend free $cell
        } elseif {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "FIRM"} {
          set pin [$other getBBox]
          set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          if {$pin_x < $x1 || $pin_x > $x2 || $pin_y < $y1 || $pin_y > $y2} continue
          set fixed_x [expr {$fixed_x + $pin_x}]
          set fixed_y [expr {$fixed_y + $pin_y}]
          incr fixed
        }
      }
      if {$fixed || [llength $free]} { lappend nets [list $fixed_x $fixed_y $fixed $free] }
    }
    dict set links $inst $nets
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $cells {
      set nets [dict get $links $inst]
      if {![llength $nets]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach net $nets {
        lassign $net net_x net_y count free
        foreach cell $free {
          lassign [dict get $places $cell] cell_x cell_y
          set net_x [expr {$net_x + $cell_x}]
          set net_y [expr {$net_y + $cell_y}]
        }
        incr count [llength $free]
        set sum_x [expr {$sum_x + double($net_x) / $count}]
        set sum_y [expr {$sum_y + double($net_y) / $count}]
      }
      dict set places $inst [list [expr {round($sum_x / [llength $nets])}] [expr {round($sum_y / [llength $nets])}]]
    }
  }
  return $places
}

# an antenna diode on the net into a deep cell's pin, beside the cell
proc add_diode {net iterm name} {
  global block diode_master held
  set cell [$iterm getInst]
  lassign [$cell getLocation] x y
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setOrient [$cell getOrient]
  $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
  $diode setPlacementStatus FIRM
  lappend held $diode
}

set channel_index 0
foreach channel $channels {
  lassign $channel lower upper bottom top
  incr channel_index
  set stage {}
  foreach inst [stage_cells [list $lower $upper]] { dict set stage $inst 1 }

  # Only the stage's pin side stands in the channel: the cells that drive the pair's self-test pins,
  # and those whose loads are all such cells (the enable register ahead of the wrappers' gates). The
  # compare reads the units' captures, whose outputs leave the channel anyway, so it is placed with the
  # rest of the logic at the mouth; in the frame channels it took the rows that their routing needed.
  set pin_side {}
  dict for {inst member} $stage {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { dict set pin_side $inst 1 }
      }
    }
  }
  dict for {inst member} $stage {
    if {[dict exists $pin_side $inst] || ![[$inst getMaster] isSequential]} continue
    set feeds_pins 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {$load ne $output && ![dict exists $pin_side [$load getInst]]} { set feeds_pins 0 }
      }
    }
    if {$feeds_pins} { dict set pin_side $inst 1 }
  }
  set compare_cells [expr {[dict size $stage] - [dict size $pin_side]}]
  set stage $pin_side

  # read data: each capture flop of the units in its macro's half of the channel, in the row nearest
  # the pin that leaves it within reach of the pin's x
  set flops 0
  set reserved {}
  set stage_captures {}
  foreach macro [list $lower $upper] {
    set wanted {}
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
        if {[dict exists $stage [$load getInst]]} {
          lappend stage_captures [list [$load getInst] $iterm $macro]
        } else {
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
      lappend reserved [list $y $x [lindex $row_end $index]]
      lappend held $inst
      incr flops
    }
  }

  # The self-test stage's capture flops come after the units' own, in the free stretches nearest their
  # pins, so that the units' read paths keep the rows next to the pins. Like those, they may stand a
  # little past the macros' ends.
  set box [$lower getBBox]
  set all_rows [concat [channel_rows $channel $lower] [channel_rows $channel $upper]]
  set spill [expr {40 * $units}]
  channel_sites $all_rows [expr {max([$core xMin], [$box xMin] - $spill)}] [expr {min([$core xMax], [$box xMax] + $spill)}] $reserved
  set overflow 0
  foreach capture [lsort -integer -index 3 [lmap entry $stage_captures {list {*}$entry [lindex [pin_center [lindex $entry 1]] 0]}]] {
    lassign $capture inst iterm macro pin_x
    set width [[$inst getMaster] getWidth]
    set sites [expr {int(ceil(double($width) / $side_density / $site_width))}]
    set spot [fit $sites [expr {$pin_x - $width / 2}] [lindex [pin_center $iterm] 1]]
    if {![llength $spot]} {
      incr overflow
      continue
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr flops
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

    # The self-test nets are shared by both macros of a pair. Where a repeater between them would stand
    # beyond the pin reach of one of them, in the 180 um mosaic channels, each macro's pins are taken
    # apart.
    set parts [list $net_pins]
    regsub {\[.*} [[[lindex $net_pins 0] getMTerm] getName] {} pin
    if {$pin in $self_test_pins && ($top - $bottom) / 2 + $cluster_span / 2 > $pin_reach} {
      set parts [lmap macro [list $lower $upper] {lmap iterm $net_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}}]
    }

    # Pins of one net more than 100 um apart (the two halves of a frame word) get a repeater each, and
    # a repeater takes at most eight pins, the fanout limit: a byte mask shared by two banks has 16.
    set clusters {}
    foreach part $parts {
      set start ""
      foreach item [lsort -integer -index 1 [lmap iterm $part { list $iterm [lindex [pin_center $iterm] 0] }]] {
        lassign $item iterm x
        if {$start eq "" || $x - $start > $cluster_span || [llength [lindex $clusters end]] == $fanout_limit} {
          lappend clusters {}
          set start $x
        }
        lset clusters end [concat [lindex $clusters end] [list $iterm]]
      }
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
      if {$driver ne "NULL" && ([[[$driver getInst] getMaster] isSequential] || [dict exists $stage [$driver getInst]])
          && $loads == [llength $pins] && [[$driver getInst] getPlacementStatus] ne "FIRM"} {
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
        dict lappend feeds $name [$inst findITerm A]
        incr added
      }
      set row_y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
      $inst setLocation [snap [expr {$x - [[$inst getMaster] getWidth] / 2}]] $row_y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  # The rest of the stage (compare logic, pipeline and fail registers) stands in the channel too, each
  # cell in the free stretch nearest the place that its neighbours pull it to, cells near the macros
  # first. A site is left free on each side for legalization.
  set taken $reserved
  foreach inst $held {
    set inst_box [$inst getBBox]
    lappend taken [list [$inst_box yMin] [$inst_box xMin] [$inst_box xMax]]
  }
  channel_sites $all_rows [$box xMin] [$box xMax] $taken
  set free {}
  foreach inst [dict keys $stage] {
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend free $inst }
  }
  set middle [expr {($bottom + $top) / 2}]
  set places [pull_places $free [list [$box xMin] [expr {$bottom - $macro_halo}] [$box xMax] [expr {$top + $macro_halo}]]]
  set order [lsort -integer -decreasing -index 1 [lmap inst $free {list $inst [expr {abs([lindex [dict get $places $inst] 1] - $middle)}]}]]
  foreach entry $order {
    set inst [lindex $entry 0]
    lassign [dict get $places $inst] x y
    set width [[$inst getMaster] getWidth]
    set spot [fit [expr {$width / $site_width + 2}] [expr {$x - $width / 2 - $site_width}] $y]
    if {![llength $spot]} {
      incr overflow
      continue
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  if {$overflow} {
    error "global_place: [$lower getName] and [$upper getName]: no room in the channel for $overflow self-test stage cells"
  }

  # Nets from outside into the stage enter like those into the repeaters below.
  dict for {inst member} $stage {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > $channel_net_limit || [clock_net $net]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ([[$driver getInst] getPlacementStatus] eq "FIRM"
                                || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} continue
      dict lappend feeds [$net getName] $iterm
    }
  }

  # Mouth repeaters. A channel opens only at its core end, and the macros block Metal1 to Metal4, so a
  # net that reaches repeaters in two channels, or one deep in a channel from outside it, routes round
  # through the mouths: a mosaic write-data net estimated at 830 um was routed over 2,450 um, and the
  # layout of record missed the slew limit by up to 1.2 ns on such nets. Each net that feeds repeaters
  # or stage cells deep in this channel therefore enters it through one repeater of its own at the
  # mouth, so that every wire that placement and repair estimate runs where the router can lay it:
  # along the channel, or in the core between the mouths.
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

    # A stage register drives its repeaters along the channel on Metal3 alone, and gets the diodes of
    # a mouth net below.
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "FIRM"} {
      if {![dict exists $stage [$driver getInst]]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      foreach iterm $deep {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $diode_reach} continue
        add_diode $net $iterm channel${channel_index}_diode_$diodes
        incr diodes
      }
      continue
    }
    set y 0
    set far 0
    foreach iterm $deep {
      lassign [[$iterm getInst] getLocation] x inst_y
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
    foreach iterm $deep {
      $iterm disconnect
      $iterm connect $output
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
    foreach iterm $deep {
      lassign [[$iterm getInst] getLocation] deep_x deep_y
      if {abs($deep_x - $x) + abs($deep_y - $row_y) <= $diode_reach} continue
      add_diode $output $iterm channel${channel_index}_diode_$diodes
      incr diodes
    }
  }
  set stage_flops 0
  foreach inst [dict keys $stage] {
    if {[[$inst getMaster] isSequential]} { incr stage_flops }
  }
  puts "global_place: [$lower getName] and [$upper getName]: $flops capture flops, $moved input flops, $added repeaters, $mouths mouth repeaters, $diodes diodes,\
    self-test pin stage of $stage_flops flops and [expr {[dict size $stage] - $stage_flops}] gates, $compare_cells compare cells outside"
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
