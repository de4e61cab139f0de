# Nets held out of a detailed route, shared by the route and ECO stages.
#
# The detailed router has no switch that routes some nets alone or keeps some routes untouched. A
# special net is neither routed nor rerouted, so a net is set aside by making it special: an unrouted
# net with its guides stored away, a routed net with its wiring copied into special wires that the
# router only avoids. The router stops on guides of a special net (DRT-0218), so those are stored and
# put back afterwards as well.

# the shapes of a wire by its path: {layer x1 y1 x2 y2} for a segment, {via x y} for a via
proc wire_shapes {wire} {
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  set shapes {}
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list $via [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The path walk above leaves out a wire's RECT patches, which the router adds at pin vias. Held trunks
# without them let the router run signal wires into the patches (a Metal3 short and five spacing misses
# at sign-off, none in the router's own report). The decoder gives each patch's layer and point, the
# wire's raw stream (opcode 14 and three operands) its offsets.
proc wire_patches {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set corners {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      4 { set point [lrange [$decoder getPoint] 0 1] }
      5 { set point [lrange [$decoder getPoint_ext] 0 1] }
      8 { lappend corners [list [$decoder getLayer] {*}$point] }
    }
  }
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    set corners [lassign $corners corner]
    lassign $corner layer x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
    lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  if {[llength $corners]} {
    error "held_nets: patches of [[$wire getNet] getName] do not decode"
  }
  return $patches
}

# A guide's box is kept as numbers: the Rect handles that getBox returns were reused once tens of
# thousands were held, and the restored guides then missed their pins (DRT-0218).
proc stored_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set rect [odb::new_Rect {*}$box]
    set restored [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    odb::delete_Rect $rect
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# Holds the given nets out of the next detailed routes and returns what release_nets needs to give them
# back: {name {wire guides}}. A routed net keeps its wiring as special wires, so that the router avoids
# it; an unrouted net is simply left out.
proc hold_nets {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
        if {[llength $shape] == 3} {
          lassign $shape via x y
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special {*}$shape NONE
        }
      }
      $wire detach
    }
    dict set held [$net getName] [list $wire [stored_guides $net]]
    $net clearGuides
    $net setSpecial
  }
  return $held
}

proc release_nets {held} {
  set block [ord::get_db_block]
  dict for {name item} $held {
    lassign $item wire guides
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
    restore_guides $net $guides
  }
}

# With nets held, the router crashed writing its access points back (dbITerm::setAccessPoint) after a
# clean route, on an unchanged database too. Every cell's pin access is therefore cleared before each
# detailed route, which computes it afresh anyway.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set patterns 0
  set masters {}
  foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $patterns} {incr index} { $mpin clearPinAccess $index }
      }
    }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

# Unrouted nets held across sessions. A detailed route run earlier in the same session does not see a
# held net that is given back afterwards: its guides then read as cut off from its pins (DRT-0218 on
# about a thousand nets). So the session that holds them stores their guides in a file, and a new
# session reads the database and gives them back from it.
proc write_held {held file} {
  set fh [open $file w]
  dict for {name item} $held {
    lassign $item wire guides
    if {$wire ne "NULL"} {
      close $fh
      error "held_nets: $name is routed and cannot be stored in $file"
    }
    set stored {}
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set via_name [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}]
      lappend stored [list [$layer getName] $via_name $box $congested $jumper $connected]
    }
    puts $fh [list $name $stored]
  }
  close $fh
}

proc read_held {file} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set held {}
  set fh [open $file r]
  while {[gets $fh line] >= 0} {
    lassign $line name stored
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      close $fh
      error "held_nets: $name of $file is not a held net of this database"
    }
    set guides {}
    foreach guide $stored {
      lassign $guide layer via_layer box congested jumper connected
      set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
      lappend guides [list [$tech findLayer $layer] $via $box $congested $jumper $connected]
    }
    dict set held $name [list NULL $guides]
  }
  close $fh
  return $held
}

# While nets are held, cells that they reach must not move: diodes then go into free sites beside them.
# With nothing given, every placed cell is locked (the set-aside nets' guides follow the placement);
# given the held routed nets, only the cells on them, so that legalizing a diode elsewhere can still
# move its neighbours. (On the trial on release 1.1's global routes both gave the same antenna rounds.)
proc lock_placed_cells {{nets {}}} {
  set cells {}
  if {[llength $nets]} {
    foreach net $nets {
      foreach iterm [$net getITerms] { lappend cells [$iterm getInst] }
    }
    set cells [lsort -unique $cells]
  } else {
    set cells [[ord::get_db_block] getInsts]
  }
  set locked {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# A detailed route and up to three antenna rounds, each with a margin, since the sign-off counted a
# net at 228 that the router's own check passed; the router runs again only where diodes were added.
proc route_with_antenna_rounds {label route_args diode repair_args} {
  set block [ord::get_db_block]
  clear_pin_access
  detailed_route {*}$route_args
  for {set round 0} {$round < 3} {incr round} {
    set cells [llength [$block getInsts]]
    repair_antennas $diode -ratio_margin 20 {*}$repair_args
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts "route: $label antenna round $round, $added diodes"
    if {!$added} break
    clear_pin_access
    detailed_route {*}$route_args
  }
}

# the nets among those given that have no wire, or a wire segment on a layer not in the list (vias
# are left out: a via stack joins the pins below)
proc wire_off_layers {nets layers} {
  set off {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend off [$net getName]
      continue
    }
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] == 5 && [[lindex $shape 0] getName] ni $layers} {
        lappend off [$net getName]
        break
      }
    }
  }
  return $off
}
