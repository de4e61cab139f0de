source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir held_nets.tcl]
source [file join $flow_dir diodes.tcl]
set ::clock_tree_built 1

set base $::env(ECO_BASE)
read_db $base/final.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]

# sign-off parasitics of the base database
foreach signoff_corner {slow_1p08V_125C fast_1p32V_m40C} {
  if {![file exists $::env(ECO_PARASITICS)/$signoff_corner.spef]} {
    error "eco: no sign-off parasitics $::env(ECO_PARASITICS)/$signoff_corner.spef"
  }
}

# clock nets: from the clock ports through buffers, delay cells and clock gates to the register clock pins
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dly|slgcp)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

# Clock nets and the tree's buffers are kept out of repair. Registers are held by their masters instead,
# and clock gates by the dont_use list, because a dont_touch cell stops repair_design on every data net
# that it loads (RSZ-3006).
set clocks [clock_nets]
set clock_code {}
set trunk_count 0
dict for {name net} $clocks {
  dict set clock_code $name [wire_code $net]
  if {[$net getNonDefaultRule] ne "NULL"} { incr trunk_count }
  $net setDoNotTouch 1
}
dict for {name net} $clocks {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set data_inputs 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![dict exists $clocks [[$input getNet] getName]]} {
        incr data_inputs
      }
    }
    if {!$data_inputs} { $inst setDoNotTouch 1 }
  }
}
set_dont_use {sg13g2_dfr* sg13g2_dlh* sg13g2_dll* sg13g2_sdf*}
puts "eco: [dict size $clocks] clock nets out of repair, $trunk_count of them trunks"

# the repair's own figures, compared at its end
proc repair_figures {} {
  return [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    setup [worst_slack -max] hold [worst_slack -min]]
}

# each cell's master, location and the net on each pin
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $cells
}

# ROUTE_ALLOW_CONGESTION as in route.tcl, for experiments only
set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}

# Takes a new buffer out by odb, since remove_buffers is a repair command and would stop on the nets
# that legalization has just moved (EST-0104). Its loads go back onto its input net.
proc drop_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$input eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm getId] == [$output getId]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

# whether a cell stands within max_move of the box around the other pins of its nets
proc near_nets {inst max_move} {
  set margin [expr {round($max_move * 1000)}]
  set box {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getId] == [$inst getId]} continue
      set pin [$other getBBox]
      if {![llength $box]} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        continue
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  if {![llength $box]} { return 0 }
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  return [expr {[$cell xMin] >= $x0 - $margin && [$cell xMax] <= $x1 + $margin \
    && [$cell yMin] >= $y0 - $margin && [$cell yMax] <= $y1 + $margin}]
}

# Legalization moves only new and resized cells. One that lands over max_move from where repair put it,
# and outside the box of its nets, no longer fits them: a new buffer is removed and a resized cell gets
# its old master and place back.
set max_move 20.0
proc legalize {before max_move} {
  set block [ord::get_db_block]
  set dropped 0
  set reverted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set start [snapshot]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {![llength $changed]} {
      foreach inst $locked { $inst setPlacementStatus PLACED }
      break
    }
    legalize_cells eco_round
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set far_buffers {}
    set far_resized 0
    foreach inst $changed {
      set name [$inst getName]
      lassign [dict get $start $name] master x y
      lassign [$inst getLocation] x1 y1
      if {(abs($x1 - $x) + abs($y1 - $y)) / 1000.0 <= $max_move || [near_nets $inst $max_move]} continue
      if {![dict exists $before $name]} {
        if {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
          lappend far_buffers $name
        } else {
          puts "eco: new cell $name moved [expr {(abs($x1 - $x) + abs($y1 - $y)) / 1000.0}] um"
        }
        continue
      }
      if {$pass == 2} {
        puts "eco: resized cell $name moved [expr {(abs($x1 - $x) + abs($y1 - $y)) / 1000.0}] um"
        continue
      }
      lassign [dict get $before $name] master x y
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr far_resized
    }
    foreach name $far_buffers {
      incr dropped [drop_buffer [$block findInst $name]]
    }
    incr reverted $far_resized
    if {!$far_resized} break
  }
  puts "eco: legalization dropped $dropped new buffers and reverted $reverted resized cells moved over $max_move um"
}

# nets that lost or gained a pin, or whose cells are new, resized or moved, since the snapshot before
proc touched_nets {before clocks} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name cell} [snapshot] {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
    set old_nets {}
    set moved 1
    if {[dict exists $before $name]} {
      set old_nets [lindex [dict get $before $name] 3]
      set moved [expr {[lrange [dict get $before $name] 0 2] ne [lrange $cell 0 2]}]
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      set old_name [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      set nets {}
      if {$net ne "NULL" && ($moved || [$net getName] ne $old_name)} { lappend nets $net }
      if {$old_name ne "" && ($net eq "NULL" || [$net getName] ne $old_name)} {
        set old_net [$block findNet $old_name]
        if {$old_net ne "NULL"} { lappend nets $old_net }
      }
      foreach net $nets {
        if {[$net isSpecial]} continue
        if {[dict exists $clocks [$net getName]] && ![dict exists $::spare_leaves [$net getName]]} {
          error "eco: clock net [$net getName] touched by $name"
        }
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# SPEF of the base without the nets that repair changed
set spef_filter {
import sys

source, target, names = sys.argv[1:4]
dropped = set(name.replace("\\", "") for name in open(names).read().split())
keys = {}
in_map = False
keep = True
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and fields and fields[0].startswith("*"):
            if len(fields) == 2 and fields[0][1:].isdigit():
                keys[fields[0]] = fields[1]
            else:
                in_map = False
        if line.startswith("*D_NET"):
            keep = keys.get(fields[1], fields[1]).replace("\\", "") not in dropped
        if keep:
            out.write(line)
        if line.startswith("*END"):
            keep = True
}

# Repair times the nets that it leaves alone on the sign-off's extraction, and every net that it adds or
# changes on placement estimates with the calibrated layer RC. With the SPEF files alone, new nets got no
# wire parasitics (EST-0027), and fanout buffers were sized for their pins only (480 fF on a sg13g2_buf_1
# at sign-off). The estimator refuses a repair after any edit outside one (EST-0104), so every round
# estimates afresh and reads the SPEF files over the estimates, less the nets changed so far.
proc read_parasitics {touched} {
  global out spef_filter
  estimate_parasitics -placement
  set names $out/eco_changed_nets.txt
  set stream [open $names w]
  puts $stream [join [dict keys $touched] \n]
  close $stream
  foreach {corner signoff_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(ECO_PARASITICS)/$signoff_corner.spef
    if {[dict size $touched]} {
      exec $::env(PYTHON_EXE) - $spef $out/eco_$corner.spef $names << $spef_filter
      set spef $out/eco_$corner.spef
    }
    read_spef -corner $corner $spef
  }
}

remove_fillers
global_route -start_incremental
set before [snapshot]
read_parasitics {}
report_parasitic_annotation
set start_figures [repair_figures]
puts "eco: at start $start_figures"
report_check_types -max_slew -max_capacitance -violators -max_count 20

# A spare flop at a corner of the core ends a long branch of its gate's tree: in the first release 2.0
# layout the two of island i07 were clocked 0.1 ns after every register and set the tree's skew at
# 0.625 ns, over the 0.6 ns limit. A spare flop clocked later than the limit allows (less a margin of
# 0.03 ns) joins the nearest leaf net of clk with room under the fanout limit whose registers are
# clocked early enough to take the new wire, reckoned at 0.2 ns a millimetre. Both leaf nets are then
# rerouted and checked like the others.
set skew_limit 0.6
set skew_margin 0.03
set wire_delay 0.0002
set spare_leaves {}
set register_arrivals {}
set late_spares {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set pin_name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  dict set register_arrivals $pin_name $arrival
  if {[string match spare_* $pin_name]} {
    lappend late_spares [list [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]] $arrival]
  }
}
set earliest [tcl::mathfunc::min {*}[dict values $register_arrivals]]
set allowed [expr {$earliest + $skew_limit - $skew_margin}]
puts [format "eco: clk registers clocked from %.3f ns, spare flops allowed up to %.3f ns" $earliest $allowed]
set leaves {}
dict for {name net} $clocks {
  if {[$net getNonDefaultRule] ne "NULL"} continue
  set loads 0
  set arrival ""
  set places {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    lappend places [[$iterm getInst] getLocation]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$arrival eq "" && [dict exists $register_arrivals $pin_name] && ![[[$iterm getInst] getMaster] isBlock]} {
      set arrival [dict get $register_arrivals $pin_name]
    }
  }
  if {$arrival eq "" || $arrival > $allowed} continue
  dict set leaves $name [list $net $loads $places $arrival]
}
foreach item $late_spares {
  lassign $item inst arrival
  if {$arrival <= $allowed} continue
  lassign [$inst getLocation] x y
  set best {}
  dict for {name leaf} $leaves {
    lassign $leaf net loads places leaf_arrival
    if {$loads >= 8} continue
    foreach place $places {
      lassign $place load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$leaf_arrival + $wire_delay * $distance / 1000.0 > $allowed} continue
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
    }
  }
  if {$best eq ""} { error "eco: no leaf net with room for [$inst getName]" }
  lassign $best distance name
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set new_net [lindex [dict get $leaves $name] 0]
  dict set spare_leaves [$old_net getName] 1
  dict set spare_leaves $name 1
  $old_net setDoNotTouch 0
  $new_net setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $new_net
  $old_net setDoNotTouch 1
  $new_net setDoNotTouch 1
  dict set leaves $name [lreplace [dict get $leaves $name] 1 1 [expr {[lindex [dict get $leaves $name] 1] + 1}]]
  puts [format "eco: spare flop %s clocked at %.3f ns, over %.3f ns, joins %s %.0f um away" \
    [$inst getName] $arrival $allowed $name [expr {$distance / 1000.0}]]
}
if {[dict size $spare_leaves]} {
  read_parasitics [dict map {name value} $spare_leaves { $block findNet $name }]
}

# Nets over 95% of the slew limit, or over the capacitance limit, on the sign-off's extraction get a
# strong buffer beside their driver, which then drives the wire that the router laid; a net that a
# sg13g2_buf_8 already drives gets a sg13g2_buf_16 in its place. repair_design buffers for the straight
# wire between the pins instead: on its trials it strung new fanout nets far over their estimates
# (860 um, 456 fF) and lost setup, so it only runs with ECO_REPAIR=design. The margin covers the new
# nets, which are estimated from placement until the sign-off extracts them: without it one pin of
# the release 1.0 database stayed at 0.902 ns.
set grade_sdc [file join $flow_dir .. constraints efov_grade.sdc]
set stream [open $grade_sdc]
set grade_text [read $stream]
close $stream
if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $grade_text -> slew_limit]} {
  error "eco: no data transition limit in $grade_sdc"
}
set drive_count 0

# whether a point lies over a macro or the 10 um halo round it
proc over_macro {x y} {
  set block [ord::get_db_block]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# the input pins of a net in groups within 150 um of each group's first pin: {x y pins} each, with the
# group's mean place
proc load_clusters {net units} {
  set groups {}
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= 150 * $units} {
        lappend members [list $x $y $iterm]
        lset groups $index [list $first_x $first_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list [list $x $y $iterm]]] }
  }
  set clusters {}
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach member $members {
      lassign $member x y iterm
      incr sum_x $x
      incr sum_y $y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} { error "eco: no pin $name" }
      lappend pins $pin
    }
    set count [llength $members]
    lappend clusters [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $pins]
  }
  return $clusters
}

# A driver other than a strong buffer that is left with a wire of over 300 um to the buffers put
# halfway or at the channel mouths gets a sg13g2_buf_8 near it as well: a sg13g2_inv_2 that drives
# 806 um to a halfway buffer reads 0.982 ns at sign-off, and 1.021 ns at the buffer's input. The
# buffer takes the free sites nearest the driver, within 100 um (diodes.tcl), since in a full pin
# channel legalization moves it further than the round keeps a new buffer.
proc drive_beside {net inst reach} {
  global drive_count weak_drivers
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16} || $reach <= 300 * $units} return
  lassign [$inst getLocation] x y
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  pin_diode_sites $block
  set sites [expr {[$master getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set spot [pin_diode_fit $sites $x $y [expr {100 * $units}]]
  if {[llength $spot]} { lassign $spot x y }
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_drive_$drive_count \
    -net_name eco_drive_net_$drive_count -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr drive_count
  incr weak_drivers
}

proc drive_long_nets {} {
  global clocks drive_count slew_limit weak_drivers
  set weak_drivers 0
  set_max_transition [expr {0.95 * $slew_limit}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -max_count 100000 }
  set_max_transition $slew_limit [current_design]
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $clocks [$db_net getName]] || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} continue
    dict set nets [$db_net getName] [list $net $driver]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set resized 0
  set halved 0
  set over_macros 0
  set split 0
  set split_groups 0
  set stronger {}
  dict for {name item} $nets {
    lassign $item net driver
    set inst [$driver getInst]
    lassign [$inst getLocation] x y

    # A net over 600 um to its farthest load is slow by its wire, which a stronger driver hardly helps:
    # in the first release 2.0 layout a sg13g2_buf_8 beside the driver left a 1,185 um net at 0.997 ns
    # on the sign-off's extraction. Such a net gets its strong buffer halfway to that load instead,
    # unless halfway lies over a macro or its halo: legalization then took the buffer of a 722 um net
    # between two east pin channels to its load's channel, where the weak driver kept the whole wire
    # (0.17 ns more on the worst path of release 2.0), so such a net keeps it beside the driver.
    set farthest {}
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$farthest eq "" || $distance > [lindex $farthest 0]} { set farthest [list $distance $load_x $load_y] }
    }
    set halfway {}
    set reach 0
    if {$farthest ne "" && [lindex $farthest 0] > 600 * $units} {
      lassign $farthest distance load_x load_y
      set halfway [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]
      if {[over_macro {*}$halfway]} {
        set halfway {}
        incr over_macros
      }
    }

    # Where halfway lies over a macro, each group of loads more than 300 um away gets its own strong
    # buffer at the corner of the L from the driver to the group, which is the mouth of the group's
    # channel where the group stands between macros. In the first release 4.1 layout one reset net ran
    # 1.3 mm from a sg13g2_buf_16 beside its driver into two west channels and read 1.06 ns at sign-off.
    if {$farthest ne "" && [lindex $farthest 0] > 600 * $units && ![llength $halfway]} {
      set groups 0
      foreach cluster [load_clusters $net $units] {
        lassign $cluster group_x group_y pins
        if {abs($group_x - $x) + abs($group_y - $y) <= 300 * $units} continue
        set place [list $group_x $group_y]
        foreach corner [list [list $x $group_y] [list $group_x $y]] {
          if {![over_macro {*}$corner]} {
            set place $corner
            break
          }
        }
        lassign $place place_x place_y
        insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name eco_drive_$drive_count \
          -net_name eco_drive_net_$drive_count \
          -location [list [expr {double($place_x) / $units}] [expr {double($place_y) / $units}]]
        incr drive_count
        incr groups
        set reach [expr {max($reach, abs($place_x - $x) + abs($place_y - $y))}]
      }
      if {$groups} {
        incr split
        incr split_groups $groups
        if {[[$inst getMaster] getName] eq "sg13g2_buf_8"} { lappend stronger $inst }
        drive_beside $net $inst $reach
        continue
      }
    }
    if {[llength $halfway]} {
      lassign $halfway half_x half_y
      incr halved
      insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_drive_$drive_count \
        -net_name eco_drive_net_$drive_count -location [list [expr {double($half_x) / $units}] [expr {double($half_y) / $units}]]
      incr drive_count
      drive_beside $net $inst [expr {abs($half_x - $x) + abs($half_y - $y)}]
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_buf_8"} {
      lappend stronger $inst
      incr resized
      continue
    }
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_drive_$drive_count \
      -net_name eco_drive_net_$drive_count -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr drive_count
  }

  # The swaps follow every insert_buffer, since a swap by odb leaves the estimator's parasitics out of
  # date and the next insert_buffer then stops (EST-0104); repair_timing takes them as they are.
  foreach inst $stronger {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  }
  puts "eco: [dict size $nets] nets over 95% of the slew limit or over the capacitance limit, [expr {[dict size $nets] - $resized}] get a strong driver, $halved of them halfway, $resized a stronger one; $over_macros halfway points over a macro; $split nets split into $split_groups groups at their channel mouths; $weak_drivers weak drivers more than 300 um from those buffers get one beside them"
}
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "drive"}]

# Repair in rounds, each legalized and estimated again before the next. Pin swaps stay out, since they
# change a net's pins without moving or resizing a cell.
for {set round 1} {$round <= 2} {incr round} {
  drive_long_nets
  if {$eco_repair eq "design"} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0.04 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  legalize $before $max_move
  read_parasitics [touched_nets $before $clocks]
  set end_figures [repair_figures]
  puts "eco: after round $round $end_figures"
  if {![dict get $end_figures slew] && ![dict get $end_figures capacitance]
      && [dict get $end_figures hold] >= min(0.0, [dict get $start_figures hold])} break
  report_checks -path_delay min -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -violators -max_count 20
report_worst_slack -max
report_worst_slack -min

# The stage fails where repair left more slew or capacitance misses than it found, or a slack below
# zero and below where it started. A positive slack may shrink, as the rounds above accept: a driver
# that mends a slow net also speeds its data, which takes hold margin from a short path.
set worse {}
foreach key {slew capacitance} {
  if {[dict get $end_figures $key] > [dict get $start_figures $key]} { lappend worse $key }
}
foreach key {setup hold} {
  if {[dict get $end_figures $key] < min(0.0, [dict get $start_figures $key]) - 0.001} { lappend worse $key }
}
if {[llength $worse]} {
  error "eco: repair made [join $worse {, }] worse: from $start_figures to $end_figures"
}

# Repair's buffers can take a macro pin, or a pin fed by a macro, onto a new net without its diode.
ensure_pin_diodes eco_pin_diode

set after [snapshot]
set changed {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
    lappend changed [$block findInst $name]
  }
}

set touched [touched_nets $before $clocks]
if {![dict size $touched]} {
  puts "eco: nothing to repair"
  global_route -end_incremental {*}$congestion
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  check_antennas -report_file $out/antenna.rpt
  save_stage route
  exit
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets rewired"
global_route -end_incremental {*}$congestion

# The detailed router rips up and reroutes neighbours of the new wires, and once left 72 trunk nets open
# that way. The trunks are therefore made special for the detailed routes, with their wiring copied into
# special wires that the router only avoids, and get their own wires back afterwards. Their guides are
# set aside meanwhile, since the router stops on guides of a special net (DRT-0218). Leaf nets stay
# ordinary: held the same way, their copies read as spacing violations against about 2,600 untouched
# neighbours at the register pins, and the route stalled at 48 markers that no reroute could clear.
set trunks {}
dict for {name net} $clocks {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunks $net }
}
set held [hold_nets $trunks]
puts "eco: [dict size $held] trunk nets held"

# the landings at open spare pins, kept as in the route stage
set access_stage eco
source [file join $flow_dir spare_access.tcl]

# every detailed route computes pin access afresh (clear_pin_access)
set antenna_diode sg13g2_antennanp
set route_args [list -output_drc $out/route_drc.rpt -verbose 1]
clear_pin_access
detailed_route {*}$route_args

# antenna repair with a margin, since the sign-off's check reads higher ratios than the router's.
# Diodes go into free sites only: every routed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes [llength [$block getInsts]]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
if {[llength [$block getInsts]] > $diodes} {
  puts "eco: [expr {[llength [$block getInsts]] - $diodes}] antenna diodes"
  clear_pin_access
  detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode {*}$congestion
  clear_pin_access
  detailed_route {*}$route_args
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

release_nets $held
foreach obstruction $access_points {
  odb::dbObstruction_destroy $obstruction
}

# the stage fails on any router marker, an unrouted net, a trunk whose wiring changed, or a leaf net
# that leaves Metal1 to Metal5 or misses one of its pins
if {![file exists $out/route_drc.rpt] || [file size $out/route_drc.rpt] > 0} {
  error "eco: detailed routing left markers in $out/route_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set leaf_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set moved {}
set strayed {}
set rerouted 0
set final_clocks [clock_nets]
dict for {name net} $final_clocks {
  if {![dict exists $clock_code $name] || [$net getWire] eq "NULL"} {
    lappend moved $name
    continue
  }
  set unchanged [expr {[wire_code $net] eq [dict get $clock_code $name]}]
  if {[dict exists $held $name]} {
    if {!$unchanged} { lappend moved $name }
    continue
  }
  if {$unchanged} continue
  incr rerouted
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set layer [[$via getTopLayer] getName]
      set box [$via getBBox]
      set x1 [expr {$x + [$box xMax] - [$box xMin]}]
      set y1 [expr {$y + [$box yMax] - [$box yMin]}]
    } else {
      lassign $shape layer x y x1 y1
      set layer [$layer getName]
    }
    if {$layer ni $leaf_layers} { lappend strayed $name }
    lappend boxes [list $x $y $x1 $y1]
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set reached 0
    foreach box $boxes {
      lassign $box x y x1 y1
      if {$x <= [$pin xMax] && $x1 >= [$pin xMin] && $y <= [$pin yMax] && $y1 >= [$pin yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} { lappend strayed $name }
  }
}
if {[dict size $final_clocks] != [dict size $clocks] || [llength $moved]} {
  error "eco: [llength $moved] trunk nets rewired: [lrange $moved 0 9]"
}
if {[llength $strayed]} {
  set strayed [lsort -unique $strayed]
  error "eco: [llength $strayed] rerouted leaf nets off their layers or pins: [lrange $strayed 0 9]"
}
puts "eco: [dict size $held] trunk nets unchanged, $rerouted of [expr {[dict size $clocks] - [dict size $held]}] leaf nets rerouted and checked"

check_antennas -report_file $out/antenna.rpt
report_design_area
save_stage route
