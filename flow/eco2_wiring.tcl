# Wiring and cells as text, for the sessions of the ECO 2 route stage. A net is written as its pins and
# the sorted list of its shapes, so that two databases compare net by net whatever the order in which
# their wires were encoded.
source [file join [file dirname [info script]] held_nets.tcl]

proc read_names {file} {
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names $line
  }
  close $stream
  return $names
}

proc pin_count {net} { return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] }

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# {LAYER x1 y1 x2 y2} for a segment or patch, {VIA x y} for a via, and for special wires the wire and
# shape types in front
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
      lappend shapes [list [[lindex $shape 0] getName] {*}[lrange $shape 1 end]]
    }
  }
  foreach special [$net getSWires] {
    set type [$special getWireType]
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes [list $type [$box getWireShapeType] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# every net as {name pins shapes}, one a line
proc write_wiring {file} {
  set stream [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    puts $stream [list [$net getName] [net_pins $net] [net_shapes $net]]
  }
  close $stream
}

proc read_wiring {file} {
  set stream [open $file]
  set nets {}
  while {[gets $stream line] >= 0} {
    dict set nets [lindex $line 0] [lrange $line 1 2]
  }
  close $stream
  return $nets
}

# every cell as {name master x y orientation}, one a line
proc write_cells {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $stream
}

proc read_cells {file} {
  set stream [open $file]
  set cells {}
  while {[gets $stream line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $cells
}

# A routed wire as the encoder calls that rebuild it, with layers, vias and rules by name, so that it
# can be written into another database. The router writes each segment, via and patch as a path of
# its own; junctions are kept by their index, and anything else stops the stage.
proc wire_calls {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set calls {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 { lappend calls [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend calls [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { lappend calls [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
      5 { lappend calls [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]] }
      6 { lappend calls [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend calls [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set rects [lassign $rects rect]
        lappend calls [list rect {*}$rect]
      }
      11 {
        set rule [$decoder getRule]
        set last [lindex $calls end]
        if {[lindex $last 0] ni {path junction}} {
          error "eco2_wiring: a rule away from a path's start in [[$wire getNet] getName]"
        }
        lset calls end [list {*}$last [[$rule getNonDefaultRule] getName]]
      }
      default {
        error "eco2_wiring: [[$wire getNet] getName] holds wire code $opcode, which is not copied"
      }
    }
  }
  return $calls
}

proc layer_rule {rule_name layer} {
  set rule [[ord::get_db_block] findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
  }
  if {$rule eq "NULL"} { error "eco2_wiring: no non-default rule $rule_name" }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { error "eco2_wiring: rule $rule_name has no [$layer getName] width" }
  return $layer_rule
}

# writes the calls of wire_calls into a new wire of the net
proc build_wire {net calls} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach call $calls {
    set arguments [lassign $call kind]
    switch $kind {
      path {
        lassign $arguments layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [layer_rule $rule_name $layer]
        }
      }
      junction {
        lassign $arguments junction type rule_name
        if {$rule_name eq ""} {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          error "eco2_wiring: a junction with a rule in [$net getName] is not copied"
        }
      }
      point {
        lassign $arguments junction x y extension
        if {$extension eq ""} {
          dict set junctions $junction [$encoder addPoint $x $y]
        } else {
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
      }
      via {
        lassign $arguments junction name
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "eco2_wiring: no via $name in the database" }
        dict set junctions $junction [$encoder addVia $via]
      }
      tech_via {
        lassign $arguments junction name
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
    }
  }
  $encoder end
}
