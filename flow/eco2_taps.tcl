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
# {name {branch calls loads}}, calls being the base wiring's encoder calls.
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
    dict set tapped $name [list $branch [wire_calls [$net getWire]] $loads]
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

# For each tapped net, the point on its own segments nearest its new loads where the via up from the
# segment fits: on a Metal2 or Metal4 segment in the layer's vertical direction or a Metal3 one in its
# horizontal direction, on a track of the layer above, the via's lower enclosure on the segment (the
# router's vias overhang a wire of minimum width by 5 nm each side) and clear of other nets, its cut
# and upper enclosure clear of every shape, the net's own among them, by the layers' spacing. The
# upper enclosure becomes the branch's pin.
# Returns {name {layer via x y}}.
proc tap_places {tapped} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set steps {Metal2 {Via2_YX Via2 Metal3 vertical} Metal3 {Via3_XY Via3 Metal4 horizontal} Metal4 {Via4_YX Via4 Metal5 vertical}}
  set bins [tap_obstacles {Metal2 Metal3 Metal4 Metal5 Via2 Via3 Via4}]
  set places {}
  dict for {name entry} $tapped {
    lassign $entry branch calls loads
    set net [$block findNet $name]
    set xs 0
    set ys 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set target [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
    set best {}
    # the net is held by now, so its base wiring is special wiring
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {![dict exists $steps $layer]} continue
        lassign [dict get $steps $layer] via_name cut upper direction
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set vertical [expr {$y2 - $y1 > $x2 - $x1}]
        if {$vertical != ($direction eq "vertical")} continue
        set via [$tech findVia $via_name]
        set parts {}
        foreach part [$via getBoxes] { dict set parts [[$part getTechLayer] getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] }
        set grid [$block findTrackGrid [$tech findLayer $upper]]
        set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
        foreach track $tracks {
          if {$vertical} {
            set x [expr {($x1 + $x2) / 2}]
            set y $track
          } else {
            set x $track
            set y [expr {($y1 + $y2) / 2}]
          }
          lassign [dict get $parts $layer] lx1 ly1 lx2 ly2
          set lower [list [expr {$x + $lx1}] [expr {$y + $ly1}] [expr {$x + $lx2}] [expr {$y + $ly2}]]
          if {[lindex $lower 0] < $x1 - 5 || [lindex $lower 2] > $x2 + 5 || [lindex $lower 1] < $y1 - 5 || [lindex $lower 3] > $y2 + 5} continue
          set length [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
          if {$best ne "" && $length >= [lindex $best 0]} continue
          set shapes {}
          foreach part_layer [list $layer $cut $upper] {
            lassign [dict get $parts $part_layer] px1 py1 px2 py2
            lappend shapes $part_layer [list [expr {$x + $px1}] [expr {$y + $py1}] [expr {$x + $px2}] [expr {$y + $py2}]]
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
          set best [list $length $layer $via_name $x $y [dict get $shapes $upper] $upper]
        }
      }
    }
    if {$best eq ""} { error "eco2_taps: no clear spot for a via on the segments of $name" }
    lassign $best length layer via_name x y pin upper
    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $upper] {*}$pin
    $bpin setPlacementStatus FIRM
    dict set places $name [list $layer $via_name $x $y]
    puts [format "eco2_route: tap of %s on %s at (%.3f, %.3f), %s up to the branch %s, %.1f um from its %d new loads" \
      $name $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $via_name [$branch getName] [expr {$length / 1000.0}] [llength $loads]]
  }
  return $places
}

# The tapped net's wiring: the base's, the branch's and the via, as encoder calls; junctions of the
# branch are renamed so that they stay apart from the base's.
proc tap_calls {base_calls branch_calls place} {
  lassign $place layer via_name x y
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
  return $calls
}
