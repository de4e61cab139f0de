set trunk_layers {Metal4 Metal5}
# wiring that stays within this distance of one of the net's pins counts as pin access, um
set pin_reach 3.0

set out $::env(FLOW_OUT)
set stage $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# double width on the trunk layers
set required {}
foreach name $trunk_layers {
  dict set required $name [expr {2 * [[$tech findLayer $name] getWidth]}]
}

# a register clock pin or a macro clock pin: a macro's A_BIST_CLK has no clock-to-output arc, so the
# timer does not count it as a register clock, though it shares A_CLK's leaf net
set clock_sink {}
proc clock_sink {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::clock_sink $key]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set ::clock_sink $key [expr {$pin ne "" && ([get_property $pin is_register_clock]
                                      || ([[[$iterm getInst] getMaster] isBlock] && [get_property $pin is_clock]))}]
  }
  return [dict get $::clock_sink $key]
}

# the trees from the clock ports, where a net that drives only register or macro clock pins is a leaf
# net and every other net is a trunk net, including one that drives registers beside buffers
set clock_ports {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "trunk_rule: no clock port $port"
  }
  lappend clock_ports [$bterm getNet]
}
set queue $clock_ports
set seen {}
set trunks {}
set leaves 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  set drives 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[clock_sink $iterm]} {
      incr sinks
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        incr drives
      }
    }
  }
  if {$sinks && !$drives} { incr leaves } else { lappend trunks $net }
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc near_pin {boxes x1 y1 x2 y2} {
  set reach [expr {round($::pin_reach * $::units)}]
  foreach box $boxes {
    lassign $box px1 py1 px2 py2
    if {$x1 >= $px1 - $reach && $x2 <= $px2 + $reach && $y1 >= $py1 - $reach && $y2 <= $py2 + $reach} {
      return 1
    }
  }
  return 0
}

set report [open $::env(CHECK_OUT)/trunk_rule.rpt w]
puts $report [format "%-40s %9s %9s %9s %9s %9s  %s" net total_um Metal4_um Metal5_um access_um other_um widths_um]
set totals {total 0.0 Metal4 0.0 Metal5 0.0 access 0.0 other 0.0}
set misses {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend misses "[$net getName] has no wire"
    continue
  }
  set boxes [pin_boxes $net]
  set lengths {total 0.0 Metal4 0.0 Metal5 0.0 access 0.0 other 0.0}
  set widths {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} continue
      set layer [[$segment getTechLayer] getName]
      set box [$segment getBox]
      set width [expr {min([$box dx], [$box dy])}]
      set length [expr {double(max([$box dx], [$box dy]) - $width) / $units}]
      dict lappend widths $layer [format %.2f [expr {double($width) / $units}]]
      dict set lengths total [expr {[dict get $lengths total] + $length}]
      if {[near_pin $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set kind access
      } elseif {[dict exists $required $layer] && $width >= [dict get $required $layer]} {
        set kind $layer
      } else {
        set kind other
      }
      dict set lengths $kind [expr {[dict get $lengths $kind] + $length}]
    }
  }
  set width_list {}
  dict for {layer values} $widths {
    lappend width_list "$layer:[join [lsort -unique -real $values] /]"
  }
  puts $report [format "%-40s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" [$net getName] \
    {*}[lmap key {total Metal4 Metal5 access other} {dict get $lengths $key}] [join $width_list " "]]
  dict for {key value} $lengths {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
  if {[dict get $lengths other] > 0} {
    lappend misses [format "%s has %.1f um off the trunk layers or under double width" [$net getName] [dict get $lengths other]]
  }
}
set share [expr {[dict get $totals total] > 0 ? 100 * ([dict get $totals Metal4] + [dict get $totals Metal5]) / ([dict get $totals total] - [dict get $totals access]) : 0}]
set summary [format "trunk_rule: %d trunk nets, %d leaf nets, %.1f um of trunk, %.1f on Metal4 and %.1f on Metal5 at double width, %.1f pin access, %.1f elsewhere, %.2f%% of the trunk length outside pin access on the rule" \
  [llength $trunks] $leaves {*}[lmap key {total Metal4 Metal5 access other} {dict get $totals $key}] $share]
puts $report $summary
close $report
puts $summary

if {![llength $trunks]} {
  lappend misses "no trunk nets found"
}
if {[llength $misses]} {
  foreach text [lrange $misses 0 19] { puts "trunk_rule:   $text" }
  puts "trunk_rule: FAIL [llength $misses] trunk nets miss the rule"
  exit 1
}
puts "trunk_rule: PASS"
