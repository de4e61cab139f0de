# Spare access points. A metal-only change joins an open spare pin with a Via1, so each open spare pin
# keeps a landing: a Metal2 obstruction the size of the via's Metal2 enclosure, from which the router
# keeps other nets at Metal2 spacing. The spot lies on a Metal2 track with the via's Metal1 enclosure
# inside the pin, which the router keeps clear anyway; where the pin has no room for that, a Metal1
# obstruction covers the enclosure as well. The obstructions are removed before the database is saved.
set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set cut_layer [$tech findLayer Via1]
set cut_half 0
foreach via [$tech getVias] {
  set cuts [lsearch -all -exact [lmap box [$via getBoxes] { $box getTechLayer }] $cut_layer]
  if {![$via isDefault] || [llength $cuts] != 1} continue
  set box [lindex [$via getBoxes] [lindex $cuts 0]]
  set cut_half [expr {([$box xMax] - [$box xMin]) / 2}]
  break
}
set enclosure {}
foreach rule [$cut_layer getTechLayerCutEnclosureRules] {
  dict set enclosure [expr {[$rule isAbove] ? "above" : "below"}] [list [$rule getFirstOverhang] [$rule getSecondOverhang]]
}
if {!$cut_half || [dict size $enclosure] != 2} {
  error "$access_stage: the technology gives no Via1 cut or enclosure"
}
lassign [dict get $enclosure below] side end
set metal1_halves [list [list [expr {$cut_half + $side}] [expr {$cut_half + $end}]] \
  [list [expr {$cut_half + $end}] [expr {$cut_half + $side}]] [list $cut_half $cut_half]]
lassign [dict get $enclosure above] side end
if {[$metal2 getDirection] eq "VERTICAL"} {
  set landing [list [expr {$cut_half + $side}] [expr {$cut_half + $end}]]
} else {
  set landing [list [expr {$cut_half + $end}] [expr {$cut_half + $side}]]
}
set metal2_spacing [$metal2 getSpacing]
set metal2_tracks [[$block findTrackGrid $metal2] getGridX]
set metal1_tracks [[$block findTrackGrid $metal1] getGridY]
set grid [$tech getManufacturingGrid]

# open spare pins: on no net, or on a net of their own
set open_pins {}
set bins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    lappend open_pins $iterm
    set box [$iterm getBBox]
    for {set bin_x [expr {[$box xMin] / 10000}]} {$bin_x <= [$box xMax] / 10000} {incr bin_x} {
      for {set bin_y [expr {[$box yMin] / 10000}]} {$bin_y <= [$box yMax] / 10000} {incr bin_y} {
        dict set bins $bin_x,$bin_y {}
      }
    }
  }
}

# Metal2 of the supply grid, the held trunks and the landings, in 10 um bins around the open pins
proc add_metal2 {x1 y1 x2 y2} {
  for {set bin_x [expr {($x1 - 2000) / 10000}]} {$bin_x <= ($x2 + 2000) / 10000} {incr bin_x} {
    for {set bin_y [expr {($y1 - 2000) / 10000}]} {$bin_y <= ($y2 + 2000) / 10000} {incr bin_y} {
      if {[dict exists $::bins $bin_x,$bin_y]} { dict lappend ::bins $bin_x,$bin_y [list $x1 $y1 $x2 $y2] }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $metal2} { add_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne $metal2} continue
        add_metal2 [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
      }
    }
  }
}

proc landing_clear {x y} {
  lassign $::landing half_x half_y
  set reach $::metal2_spacing
  set key [expr {$x / 10000}],[expr {$y / 10000}]
  if {![dict exists $::bins $key]} { return 1 }
  foreach box [dict get $::bins $key] {
    lassign $box x1 y1 x2 y2
    if {$x1 < $x + $half_x + $reach && $x2 > $x - $half_x - $reach &&
        $y1 < $y + $half_y + $reach && $y2 > $y - $half_y - $reach} {
      return 0
    }
  }
  return 1
}

proc tracks_within {tracks low high} {
  set found {}
  for {set index [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]] + 1}]} \
      {$index < [llength $tracks] && [lindex $tracks $index] <= $high} {incr index} {
    lappend found [lindex $tracks $index]
  }
  return $found
}

# The landing's spot on a pin, {x y inside}: on a Metal2 track, on a Metal1 track or else at the middle
# of a pin shape, nearest that middle; first with the Metal1 enclosure upright, then lying, inside one
# shape of the pin, and last with only the cut inside it.
proc landing_spot {iterm} {
  foreach halves $::metal1_halves {
    lassign $halves half_x half_y
    set spots {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer box
      if {$layer ne $::metal1} continue
      set low [expr {[$box yMin] + $half_y}]
      set high [expr {[$box yMax] - $half_y}]
      if {$low > $high} continue
      set middle [expr {([$box yMin] + [$box yMax]) / 2 / $::grid * $::grid}]
      set rows [lmap y [tracks_within $::metal1_tracks $low $high] { list 0 [expr {abs($y - $middle)}] $y }]
      lappend rows [list 1 0 $middle]
      foreach x [tracks_within $::metal2_tracks [expr {[$box xMin] + $half_x}] [expr {[$box xMax] - $half_x}]] {
        foreach row $rows { lappend spots [list {*}[lrange $row 0 1] $x [lindex $row 2]] }
      }
    }
    foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $spots]] {
      lassign $spot off_track distance x y
      if {[landing_clear $x $y]} { return [list $x $y [expr {$half_x != $::cut_half}]] }
    }
  }
  return {}
}

set access_points {}
set extended 0
set missed {}
foreach iterm $open_pins {
  set spot [landing_spot $iterm]
  if {![llength $spot]} {
    lappend missed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    continue
  }
  lassign $spot x y inside
  lassign $landing half_x half_y
  lappend access_points [odb::dbObstruction_create $block $metal2 \
    [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
  add_metal2 [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
  if {!$inside} {
    lassign [lindex $metal1_halves 0] half_x half_y
    lappend access_points [odb::dbObstruction_create $block $metal1 \
      [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    incr extended
  }
}
puts "$access_stage: [llength $open_pins] open spare pins, [expr {[llength $open_pins] - [llength $missed]}] spare access points kept\
($extended with a Metal1 obstruction)"
if {[llength $missed]} {
  puts "$access_stage: no landing on [llength $missed] open spare pins: [lrange $missed 0 9]"
}
