# Antenna diodes at the macros' pins.
#
# The router's antenna check (check_antennas, repair_antennas) reads a macro's LEF abstract, not the
# metal and the gates inside it, and the kit's rule counts a driver or a diode only from the metal
# that joins it to the gate. The macros' LEF gives an input's own Metal2 inside the macro up to 69
# of the ratio's 200 (A_ADDR[5]), and a gate fed by a macro output has its driver inside the macro.
# So each macro input pin, and each cell input that a macro output drives, gets a diode of its own
# beside it, whatever the route: a new route moves such faults from net to net. The diode takes the
# free stretch of sites nearest the pin, within 60 um, and is placed firm, so that no later
# legalization moves it off; global_connect then joins its supply pins.
#
# ensure_pin_diodes adds only the diodes that are missing: a pin is served by a diode on its own net
# within 60 um, each diode serving one pin. The route stage calls it before its antenna repair, and
# the ECO round again after its repair, whose buffers can take a pin onto a new net.

set diode_pin_master sg13g2_antennanp

# the pins that need a diode of their own: every connected signal input of a macro, and every standard
# cell input on a net that a macro output drives
proc pin_diode_targets {block} {
  global diode_pin_master
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        lappend targets $iterm
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $diode_pin_master} continue
          if {[[$load getMTerm] getIoType] eq "INPUT"} { lappend targets $load }
        }
      }
    }
  }
  return $targets
}

proc pin_diode_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free sites of every row, as a string a row ('.' free, 'x' taken by a placed cell or a hard blockage),
# the rows indexed by their place in the row grid
proc pin_diode_sites {block} {
  global pin_diode_rows pin_diode_grid
  array unset pin_diode_rows
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set pin_diode_grid [list $base $height {}]
  set index {}
  foreach row $rows {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set count [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set pin_diode_rows($name) [list [$box xMin] [$box yMin] $site_width [$row getOrient] [string repeat . $count]]
    dict lappend index [expr {([$box yMin] - $base) / $height}] $name
  }
  lset pin_diode_grid 2 $index
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    set low [expr {([$box yMin] - $base) / $height}]
    set high [expr {([$box yMax] - $base - 1) / $height}]
    for {set grid $low} {$grid <= $high} {incr grid} {
      if {![dict exists $index $grid]} continue
      foreach name [dict get $index $grid] {
        lassign $pin_diode_rows($name) x0 y0 site_width orient text
        set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
        set last [expr {min([string length $text], ([$box xMax] - $x0 + $site_width - 1) / $site_width) - 1}]
        if {$last < $first} continue
        lset pin_diode_rows($name) 4 [string replace $text $first $last [string repeat x [expr {$last - $first + 1}]]]
      }
    }
  }
}

# the free stretch of the given sites whose middle lies nearest (x, y), within reach: it is taken, and
# {x y orient} returned; {} when none lies within reach
proc pin_diode_fit {sites x y reach} {
  global pin_diode_rows pin_diode_grid
  lassign $pin_diode_grid base height index
  set pattern [string repeat . $sites]
  set best {}
  set low [expr {($y - $reach - $base) / $height - 1}]
  set high [expr {($y + $reach - $base) / $height + 1}]
  for {set grid $low} {$grid <= $high} {incr grid} {
    if {![dict exists $index $grid]} continue
    foreach name [dict get $index $grid] {
      lassign $pin_diode_rows($name) x0 y0 site_width orient text
      set distance [expr {abs($y0 + $height / 2 - $y)}]
      if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} continue
      set wanted [expr {max(0, ($x - $x0) / $site_width - $sites / 2)}]
      foreach start [list [string first $pattern $text $wanted] [string last $pattern $text [expr {$wanted + $sites - 1}]]] {
        if {$start < 0} continue
        set cost [expr {abs($x0 + ($start * 2 + $sites) * $site_width / 2 - $x) + $distance}]
        if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $name $start] }
      }
    }
  }
  if {$best eq ""} { return {} }
  lassign $best cost name start
  lassign $pin_diode_rows($name) x0 y0 site_width orient text
  lset pin_diode_rows($name) 4 [string replace $text $start [expr {$start + $sites - 1}] [string repeat x $sites]]
  return [list [expr {$x0 + $start * $site_width}] $y0 $orient]
}

# Adds the missing diodes, named with the prefix, and returns how many it added. Fails where a pin
# finds no room within the reach.
proc ensure_pin_diodes {prefix} {
  global diode_pin_master
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {60 * $units}]
  set master [[ord::get_db] findMaster $diode_pin_master]
  set sites [expr {[$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]

  # the pins of each net, and the diodes already on it
  set by_net {}
  set targets [pin_diode_targets $block]
  foreach iterm $targets {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set missing {}
  set served 0
  dict for {name pins} $by_net {
    set net [$block findNet $name]
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode_pin_master && [[$iterm getInst] isPlaced]} {
        lappend diodes $iterm
      }
    }
    # each pin takes the nearest free diode within the reach, nearest pairs first
    set pairs {}
    foreach pin $pins {
      lassign [pin_diode_center $pin] x y
      foreach diode $diodes {
        lassign [pin_diode_center $diode] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $reach} { lappend pairs [list $distance $pin $diode] }
      }
    }
    set taken_pins {}
    set taken_diodes {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance pin diode
      if {[dict exists $taken_pins $pin] || [dict exists $taken_diodes $diode]} continue
      dict set taken_pins $pin 1
      dict set taken_diodes $diode 1
      incr served
    }
    foreach pin $pins {
      if {![dict exists $taken_pins $pin]} { lappend missing $pin }
    }
  }

  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set first $index
  set failed {}
  set distances {}
  if {[llength $missing]} { pin_diode_sites $block }
  foreach pin $missing {
    lassign [pin_diode_center $pin] x y
    set spot [pin_diode_fit $sites $x $y $reach]
    if {![llength $spot]} {
      lappend failed [[$pin getInst] getName]/[[$pin getMTerm] getName]
      continue
    }
    lassign $spot spot_x spot_y orient
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    incr index
    [$diode findITerm A] connect [$pin getNet]
    $diode setOrient $orient
    $diode setLocation $spot_x $spot_y
    $diode setPlacementStatus FIRM
    lassign [pin_diode_center [$diode findITerm A]] dx dy
    lappend distances [expr {abs($dx - $x) + abs($dy - $y)}]
  }
  set added [expr {$index - $first}]
  if {$added} { global_connect }
  set distances [lsort -integer $distances]
  set count [llength $distances]
  set median [expr {$count ? [lindex $distances [expr {$count / 2}]] : 0}]
  set farthest [expr {$count ? [lindex $distances end] : 0}]
  set over 0
  foreach distance $distances {
    if {$distance > 20 * $units} { incr over }
  }
  puts [format "diodes: %s %d macro inputs and pins fed by a macro on %d nets, %d served already, %d diodes added, %.1f um from their pins at the median, %d over 20 um, the farthest %.1f um" \
    $prefix [llength $targets] [dict size $by_net] $served $added [expr {double($median) / $units}] $over [expr {double($farthest) / $units}]]
  if {[llength $failed]} {
    error "diodes: no room for a diode within [expr {$reach / $units}] um of [llength $failed] pins: [lrange $failed 0 9]"
  }
  return $added
}
