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

# capture flops of the west column
# Every flop that takes a frame or kernel macro's data output stands just outside the east mouth of
# that macro's channel, where the search, the warp's crossbar and the kernel copy read it. Left to
# itself the placer took the kernel copy's flops to the kernel channel, so frame read data crossed
# the macros. The flops are held while the rest is placed, and legalized with it.
set capture_density 0.6
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] < $middle} {
    lappend west_macros [list $inst [[$inst getBBox] yMin]]
  }
}
set west_macros [lsort -integer -index 1 $west_macros]

set held {}
for {set index 1} {$index < [llength $west_macros]} {incr index} {
  set lower [lindex $west_macros [expr {$index - 1}] 0]
  set upper [lindex $west_macros $index 0]
  set bottom [[$lower getBBox] yMax]
  set top [[$upper getBBox] yMin]
  if {$top - $bottom < 60 * $units} continue

  set flops {}
  foreach macro [list $lower $upper] {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
          lappend flops [list [$load getInst] [lindex [pin_center $iterm] 0]]
        }
      }
    }
  }
  set flops [lsort -integer -decreasing -index 1 $flops]

  # rows beside the mouth, from 40 um below the channel to 40 um above it
  set mouth [expr {[[$upper getBBox] xMax] + $macro_halo}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom - 40 * $units && [$box yMax] <= $top + 40 * $units && [$box xMin] <= $mouth + $units && [$box xMax] > $mouth} {
      lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set width [[[lindex $flops 0 0] getMaster] getWidth]
  set site [lindex $rows 0 2]
  set pitch [expr {int(ceil($width / $capture_density / $site)) * $site}]
  set slot 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    lassign [lindex $rows [expr {$slot % [llength $rows]}]] y orient
    set x [expr {$mouth + ($slot / [llength $rows]) * $pitch}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr slot
  }
  puts "global_place: [llength $flops] capture flops beside the mouth of the [$upper getName] channel, [expr {($slot + [llength $rows] - 1) / [llength $rows]}] columns"
}

# the placer's routability estimate uses the same layer adjustment as a first global route
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

foreach inst $held {
  $inst setPlacementStatus PLACED
}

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

# supplies of the cells that timing-driven placement, stitching and the ties added
global_connect

estimate_parasitics -placement
report_worst_slack -max
save_stage global
