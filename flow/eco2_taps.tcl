# Taps of the ECO 2 route stage. A changed net that kept every pin of the base and only gained loads (a
# tapped net) keeps the base's wiring, which the mapping leaves on it. Routed afresh, such a net must
# reach its old pins again beside neighbours that are held as they are, and at some pins the router
# found no clean access: the first routed mapping ended with three Metal2 spacing markers between a
# tapped net at an old pin and a held neighbour, the same three after 20 and after 30 iterations. So
# a tapped net is held with the other nets, and its new loads go to a branch net whose other pin is a
# box on the layer above one of the net's own segments. After the route, a via down from the box to
# the segment joins the branch to the net. The box, and the via's cut and its enclosure on the segment,
# keep the spacing to every other net's shapes.

# the boxes of a net's regular wire, vias by their outline
proc wire_boxes {net} {
  set boxes {}
  foreach shape [net_shapes $net] {
    if {[llength $shape] == 5} {
      lappend boxes [lrange $shape 1 4]
      continue
    }
    lassign $shape name x y
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
    set box [$via getBBox]
    lappend boxes [list $x $y [expr {$x + [$box xMax] - [$box xMin]}] [expr {$y + [$box yMax] - [$box yMin]}]]
  }
  return $boxes
}

proc touches {boxes iterm} {
  set pin [$iterm getBBox]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 <= [$pin xMax] && $x2 >= [$pin xMin] && $y1 <= [$pin yMax] && $y2 >= [$pin yMin]} { return 1 }
  }
  return 0
}

# The tapped nets among the changed ones, each with its new loads moved to a branch net of its own:
# {name {branch calls loads segments pads}}, calls being the base wiring's encoder calls, segments its
# path segments, {layer x1 y1 x2 y2}, without the patches that the router adds at vias, and pads the
# layer boxes of its vias, {layer x1 y1 x2 y2}.
proc tap_prepare {changed} {
  set block [ord::get_db_block]
  set tapped {}
  set index 0
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} continue
    set boxes [wire_boxes $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![touches $boxes $iterm]} { lappend loads $iterm }
    }
    if {![llength $loads]} { error "eco2_taps: $name keeps its wiring but gained no pin" }
    foreach iterm $loads {
      if {![$iterm isInputSignal]} {
        error "eco2_taps: $name keeps its wiring, but its new pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no load"
      }
    }
    set branch [odb::dbNet_create $block eco2_tap_$index]
    incr index
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    set segments {}
    set pads {}
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 5} {
        lappend segments [list [[lindex $shape 0] getName] {*}[lrange $shape 1 4]]
        continue
      }
      lassign $shape via x y
      set outline [$via getBBox]
      foreach part [$via getBoxes] {
        lappend pads [list [[$part getTechLayer] getName] [expr {$x - [$outline xMin] + [$part xMin]}] [expr {$y - [$outline yMin] + [$part yMin]}] \
          [expr {$x - [$outline xMin] + [$part xMax]}] [expr {$y - [$outline yMin] + [$part yMax]}]]
      }
    }
    dict set tapped $name [list $branch [wire_calls [$net getWire]] $loads $segments $pads]
  }
  return $tapped
}

# every other net's shapes on the given layers in 5 um bins, by layer name: {net x1 y1 x2 y2}
proc tap_obstacles {layers} {
  set block [ord::get_db_block]
  set bins {}
  foreach net [$block getNets] {
    set name [$net getName]
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set outline [$via getBBox]
          set dx [expr {[$box xMin] - [$outline xMin]}]
          set dy [expr {[$box yMin] - [$outline yMin]}]
          foreach part [$via getBoxes] {
            set layer [[$part getTechLayer] getName]
            if {$layer ni $layers} continue
            tap_bin bins $layer $name [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
              [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $layers} continue
          tap_bin bins $layer $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  # macros block every layer above them
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    foreach layer $layers { tap_bin bins $layer [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
  }
  return $bins
}

proc tap_bin {bins_name layer name x1 y1 x2 y2} {
  upvar $bins_name bins
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      dict lappend bins $layer,$bx,$by [list $name $x1 $y1 $x2 $y2]
    }
  }
}

# whether a box on a layer keeps a gap of space to every shape of the bins but the net's own
proc tap_clear {bins layer own box space} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $space}]
  set y1 [expr {$y1 - $space}]
  set x2 [expr {$x2 + $space}]
  set y2 [expr {$y2 + $space}]
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      if {![dict exists $bins $layer,$bx,$by]} continue
      foreach shape [dict get $bins $layer,$bx,$by] {
        lassign $shape name sx1 sy1 sx2 sy2
        if {$name eq $own} continue
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} { return 0 }
      }
    }
  }
  return 1
}

# For each tapped net, the end of one of its own segments nearest its new loads where the via up from
# the segment fits: a Metal2 or Metal4 segment in the layer's vertical direction or a Metal3 one in its
# horizontal direction, the via's lower enclosure clear of other nets, its cut and a wire of minimum
# area on the layer above clear of every shape, the net's own among them, by the layers' spacing. That
# wire becomes the branch's pin, and the joined net keeps it.
# Returns {name {layer via x y}}.
# half the length of the wire on the layer above, between the ends of its path: with the path's
# extension of half the width, 0.78 um by 0.2 um, over the layers' minimum area of 0.144 um2
set tap_reach 290
proc tap_places {tapped} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set steps {Metal2 {Via2_YX Via2 Metal3 vertical} Metal3 {Via3_XY Via3 Metal4 horizontal} Metal4 {Via4_YX Via4 Metal5 vertical}}
  set bins [tap_obstacles {Metal2 Metal3 Metal4 Metal5 Via2 Via3 Via4}]
  set places {}
  dict for {name entry} $tapped {
    lassign $entry branch calls loads segments pads
    set xs 0
    set ys 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set target [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
    set best {}
    # path segments only: the extraction joins a via to a segment's path, and not to a patch
    foreach segment $segments {
      lassign $segment layer x1 y1 x2 y2
      if {![dict exists $steps $layer]} continue
      lassign [dict get $steps $layer] via_name cut upper direction
      set vertical [expr {$y2 - $y1 > $x2 - $x1}]
      if {$vertical != ($direction eq "vertical")} continue
      set via [$tech findVia $via_name]
      set parts {}
      foreach part [$via getBoxes] { dict set parts [[$part getTechLayer] getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] }
      # the two ends of the segment's path, where the wire ends inside the via's enclosure as at the
      # router's own vias (a via along a wire of minimum width leaves 5 nm steps that the routing check
      # of the sign-off marks)
      if {$vertical} {
        set half [expr {($x2 - $x1) / 2}]
        set ends [list [list [expr {$x1 + $half}] [expr {$y1 + $half}]] [list [expr {$x1 + $half}] [expr {$y2 - $half}]]]
      } else {
        set half [expr {($y2 - $y1) / 2}]
        set ends [list [list [expr {$x1 + $half}] [expr {$y1 + $half}]] [list [expr {$x2 - $half}] [expr {$y1 + $half}]]]
      }
      foreach end $ends {
        lassign $end x y
        set length [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$best ne "" && $length >= [lindex $best 0]} continue
        set shapes {}
        foreach part_layer [list $layer $cut] {
          lassign [dict get $parts $part_layer] px1 py1 px2 py2
          lappend shapes $part_layer [list [expr {$x + $px1}] [expr {$y + $py1}] [expr {$x + $px2}] [expr {$y + $py2}]]
        }
        # the net's own via enclosures on the segment's layer stand on the same point or apart by the
        # layer's spacing, since two enclosures a little wider than the wire and closer than that leave
        # a notch between them (the routing check marked one 0.13 um and one 0.19 um apart)
        lassign [dict get $shapes $layer] mx1 my1 mx2 my2
        set space [[$tech findLayer $layer] getSpacing]
        set notched 0
        foreach pad $pads {
          lassign $pad pad_layer px1 py1 px2 py2
          if {$pad_layer ne $layer} continue
          if {($px1 + $px2) / 2 == $x && ($py1 + $py2) / 2 == $y} continue
          if {$px1 < $mx2 + $space && $px2 > $mx1 - $space && $py1 < $my2 + $space && $py2 > $my1 - $space} { set notched 1 }
        }
        if {$notched} continue
        # on the layer above, a wire of the layer's direction and minimum area around the via
        if {$vertical} {
          lappend shapes $upper [list [expr {$x - $::tap_reach - 100}] [expr {$y - 100}] [expr {$x + $::tap_reach + 100}] [expr {$y + 100}]]
        } else {
          lappend shapes $upper [list [expr {$x - 100}] [expr {$y - $::tap_reach - 100}] [expr {$x + 100}] [expr {$y + $::tap_reach + 100}]]
        }
        # the net's own shapes count on the cut and the layer above, since in this session the branch
        # is a net apart from the held net
        set clear 1
        foreach {part_layer part_box} $shapes {
          set space [[$tech findLayer $part_layer] getSpacing]
          set own [expr {$part_layer eq $layer ? $name : ""}]
          if {![tap_clear $bins $part_layer $own $part_box $space]} { set clear 0; break }
        }
        if {!$clear} continue
        set best [list $length $layer $via_name $x $y [dict get $shapes $upper] $upper $vertical]
      }
    }
    if {$best eq ""} { error "eco2_taps: no clear spot for a via on the segments of $name" }
    lassign $best length layer via_name x y pin upper vertical
    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $upper] {*}$pin
    $bpin setPlacementStatus FIRM
    dict set places $name [list $layer $via_name $x $y $upper [expr {!$vertical}]]
    puts [format "eco2_route: tap of %s on %s at (%.3f, %.3f), %s up to the branch %s, %.1f um from its %d new loads" \
      $name $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $via_name [$branch getName] [expr {$length / 1000.0}] [llength $loads]]
  }
  return $places
}

# The tapped net's wiring: the base's, the branch's and the via, as encoder calls; junctions of the
# branch are renamed so that they stay apart from the base's.
proc tap_calls {base_calls branch_calls place} {
  lassign $place layer via_name x y upper upper_vertical
  set calls $base_calls
  foreach call $branch_calls {
    switch [lindex $call 0] {
      junction { lset call 1 b[lindex $call 1] }
      point - via - tech_via { lset call 1 b[lindex $call 1] }
    }
    lappend calls $call
  }
  set type [lindex [lsearch -inline -index 0 $base_calls path] 2]
  lappend calls [list path $layer $type] [list point t0 $x $y] [list tech_via t1 $via_name]
  if {$upper_vertical} {
    lappend calls [list path $upper $type] [list point t2 $x [expr {$y - $::tap_reach}]] [list point t3 $x [expr {$y + $::tap_reach}]]
  } else {
    lappend calls [list path $upper $type] [list point t2 [expr {$x - $::tap_reach}] $y] [list point t3 [expr {$x + $::tap_reach}] $y]
  }
  return $calls
}
