# Lists each wire segment of a trunk net (a net with the efov_trunk rule) that breaks the trunk rule:
# off Metal4 and Metal5 or under double width, and reaching further than 3 um beyond every pin of the
# net. One line a segment: net, layer, length, width, reach beyond the nearest pin, that pin's cell
# and master (port port for a block pin), pin name, whether it drives the net, and the segment's box, all in um.
#
#   TRUNK_DB=build/flow/route.odb TRUNK_OUT=segments.txt openroad -exit -no_init scripts/calibrate/trunk_segments.tcl
#
# It explains the trunk check's misses and is not a check itself: the trunk check is
# scripts/checks/trunk_rule.tcl.
source [file join [file dirname [info script]] .. .. flow held_nets.tcl]
set pin_reach 3.0
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]

set fh [open $::env(TRUNK_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk_segments: [$net getName] has no wire"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$iterm getInst] [[$iterm getMTerm] getName] [$iterm isOutputSignal] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list port [$bterm getName] 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] != 5} continue
    lassign $shape tech_layer x1 y1 x2 y2
    set layer [$tech_layer getName]
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set length [expr {(max($x2 - $x1, $y2 - $y1) - $width) / $units}]
    if {$layer in {Metal4 Metal5} && $width >= 2 * [[$tech findLayer $layer] getWidth]} continue
    if {$length <= 0} continue
    # reach: how far the segment extends beyond a pin's box, for the pin where that is least
    set best ""
    foreach pin $pins {
      lassign $pin inst mterm output px1 py1 px2 py2
      set reach [expr {max(0, $px1 - $x1, $x2 - $px2, $py1 - $y1, $y2 - $py2) / $units}]
      if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $pin] }
    }
    lassign $best reach pin
    if {$reach <= $pin_reach} continue
    lassign $pin inst mterm output
    if {$inst eq "port"} {
      set cell [list port port]
    } else {
      set cell [list [$inst getName] [[$inst getMaster] getName]]
    }
    puts $fh [format "%s %s %.2f %.2f %.2f %s %s %s %d %.2f %.2f %.2f %.2f" [$net getName] $layer $length \
      [expr {$width / $units}] $reach {*}$cell $mterm $output \
      [expr {$x1 / $units}] [expr {$y1 / $units}] [expr {$x2 / $units}] [expr {$y2 / $units}]]
    incr count
  }
}
close $fh
puts "trunk_segments: $count segments off the rule beyond pin access"
