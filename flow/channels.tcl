# Pin channels and the cells in them, stage by stage.
#
# Only the channels' own cells belong in them: the capture flops, input flops, repeaters and self-test
# stages that global_place.tcl sets there, the channel's spares, and what later stages add for those
# cells (clock leaves, hold and drive repair, antenna diodes). Every legalization is run through
# legalize_cells, which counts per channel the cells by kind, the cells that it moved into a channel
# from outside, and the foreign cells, those on no net that reaches the channel's pins.

# macro boxes and the pin channels between facing pairs, {name {x1 y1 x2 y2}} from north to south,
# west column first
proc channel_boxes {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  foreach side {west east} {
    set column {}
    foreach macro $macros {
      if {($side eq "west") == ([lindex $macro 2] < $middle)} { lappend column $macro }
    }
    set column [lsort -integer -decreasing -index 1 $column]
    for {set index 1} {$index < [llength $column]} {incr index} {
      lassign [lindex $column [expr {$index - 1}]] upper_x1 upper_y1
      lassign [lindex $column $index] lower_x1 lower_y1 lower_x2 lower_y2
      if {$upper_x1 == $lower_x1 && $upper_y1 - $lower_y2 > 60 * $units} {
        lappend found [list $lower_x1 $lower_y2 $lower_x2 $upper_y1]
      }
    }
  }
  set named {}
  set index 0
  foreach box $found {
    incr index
    lappend named channel$index $box
  }
  return $named
}

# the macro columns, each from the core edge to its macros' inner edge plus the halo and from the
# lowest macro's foot less the halo to the core top: {x1 y1 x2 y2}
proc column_boxes {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} { lappend west $box } else { lappend east $box }
  }
  set columns {}
  foreach boxes [list $west $east] {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    if {$x1 <= [$core xMin]} {
      lappend columns [list [$core xMin] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [$core yMax]]
    } else {
      lappend columns [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [$core xMax] [$core yMax]]
    }
  }
  return $columns
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name]} { return spares }
  if {$master eq "sg13g2_antennanp"} { return diodes }
  if {[string match sg13g2_tie* $master]} { return ties }
  if {[string match sg13g2_fill* $master]} { return fill }
  if {[string match sg13g2_dlygate* $master]} { return hold }
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return clock }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return clock }
  }
  if {[[$inst getMaster] isSequential]} { return flops }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} { return buffers }
  return logic
}

set channel_kinds {flops buffers clock hold diodes spares ties logic}

# nets with more pins than this (the clock nets before the tree) tell nothing of where a cell belongs
set channel_net_limit 64

# standard-cell centers, {name {x y}}
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    dict set places [$inst getName] [cell_center $inst]
  }
  return $places
}

# per channel: cells by kind, their density over the channel's rows, and the cells that the step from
# the earlier places moved in from outside, with their longest move; prints a line a channel and
# returns the foreign count
proc channel_census {label {before {}}} {
  global channel_kinds
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set foreign 0
  foreach {name box} [channel_boxes] {
    lassign $box x1 y1 x2 y2
    set row_area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set overlap [expr {min([$row_box xMax], $x2) - max([$row_box xMin], $x1)}]
      if {$overlap <= 0 || [$row_box yMin] < $y1 || [$row_box yMax] > $y2} continue
      set row_area [expr {$row_area + double($overlap) * [$row_box dy]}]
    }
    set cell_area 0.0
    set counts [dict create]
    foreach kind $channel_kinds { dict set counts $kind 0 }
    set moved_in 0
    set longest 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      lassign [cell_center $inst] x y
      if {![inside $box $x $y]} continue
      set kind [cell_kind $inst]
      if {$kind eq "fill"} continue
      dict incr counts $kind
      set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      if {![dict exists $before [$inst getName]]} continue
      lassign [dict get $before [$inst getName]] old_x old_y
      if {[inside $box $old_x $old_y]} continue
      incr moved_in
      set longest [expr {max($longest, double(abs($x - $old_x) + abs($y - $old_y)) / $units)}]
    }
    set text [join [lmap kind $channel_kinds {format "%s %d" $kind [dict get $counts $kind]}] ", "]
    append text [format ", density %.1f%%" [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0.0}]]
    if {[llength $before]} {
      append text [format ", moved in %d (longest %.1f um)" $moved_in $longest]
    }
    puts "channels: $label $name $text"
    incr foreign $moved_in
  }
  return $foreign
}

# Where the pins of a channel's own cells lie: the channel, the halo above and below it, where the
# macros' pins lie, and out to the die edge at its outer end, where the ports lie.
proc channel_reach {box} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  lassign $box x1 y1 x2 y2
  if {$x1 <= [$core xMin]} { set x1 [$die xMin] }
  if {$x2 >= [$core xMax]} { set x2 [$die xMax] }
  return [list $x1 [expr {$y1 - $halo}] $x2 [expr {$y2 + $halo}]]
}

# whether a net of the cell reaches another cell's pin or a port within the reach
proc joined {inst reach} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $::channel_net_limit} continue
    foreach other [concat [$net getITerms] [$net getBTerms]] {
      if {[string match *dbITerm* $other] && [$other getInst] eq $inst} continue
      set pin [$other getBBox]
      if {[inside $reach [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]} { return 1 }
    }
  }
  return 0
}

# cells in a channel that are not the channel's own: on no net that reaches its pins
proc foreign_cells {name box} {
  set reach [channel_reach $box]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [cell_kind $inst] in {fill spares}} continue
    lassign [cell_center $inst] x y
    if {[inside $box $x $y] && ![joined $inst $reach]} { lappend found [$inst getName] }
  }
  return $found
}

# detailed placement with the census around it
proc legalize_cells {label args} {
  set before [cell_places]
  detailed_placement {*}$args
  set moved [channel_census $label $before]
  set foreign 0
  foreach {name box} [channel_boxes] {
    set cells [foreign_cells $name $box]
    incr foreign [llength $cells]
    if {[llength $cells]} { puts "channels: $label $name foreign cells [lrange $cells 0 9]" }
  }
  puts "channels: $label legalization, $moved cells moved into a channel, $foreign foreign cells"
}
