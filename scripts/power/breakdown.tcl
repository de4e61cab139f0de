set run $::env(POWER_RUN)
set work $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $run/final.odb

# one window: power of every instance at the typical corner with the window's activity and extracted
# parasitics, then the registers again with every pin but the clock held still
if {[info exists ::env(POWER_WINDOW)]} {
  set window $::env(POWER_WINDOW)
  read_spef $run/typ.spef
  set ::clock_tree_built 1
  read_sdc constraints/efov_func.sdc
  read_vcd -scope idle_power_top/bench/dut $work/$window.pins.vcd
  report_activity_annotation
  report_power

  set scene [sta::cmd_scene]
  set power [sta::design_power $scene]
  puts [format "power: %s design %.6f mW, macros %.6f mW" $window [expr {1e3 * [lindex $power 3]}] \
    [expr {1e3 * [lindex $power 19]}]]

  set instances {}
  set fh [open $work/$window.power.tsv w]
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    dict set instances $name $inst
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {$total > 0.0} {
      puts $fh [format "%s\t%.6e\t%.6e\t%.6e" $name $internal $switching $leakage]
    }
  }
  close $fh

  # Liberty gives a flop's clock pin its own internal power, apart from the clock-to-output arcs, which
  # count only when Q toggles. With D, Q and the other pins held at their duty and no toggle, the flop's
  # internal power is that of its clock pin alone.
  set registers {}
  set fh [open $work/classes.tsv]
  foreach line [split [read -nonewline $fh] \n] {
    lassign [split $line \t] name master class branch clock_pin
    if {$class eq "register"} {
      lappend registers $name $clock_pin $master
    }
  }
  close $fh
  # every duty is read before the first activity is set, since each setting makes the timer propagate
  # the activities again on the next read
  set still {}
  foreach {name clock_pin master} $registers {
    foreach pin [get_pins -of_objects [dict get $instances $name]] {
      if {[get_property $pin lib_pin_name] ne $clock_pin} {
        lappend still $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set fh [open $work/$window.clock_pins.tsv w]
  foreach {name clock_pin master} $registers {
    lassign [sta::instance_power [dict get $instances $name] $scene] internal
    puts $fh [format "%s\t%.6e" $name $internal]
  }
  close $fh

  # The timer adds the clock pin's unconditional table to its state-dependent ones, although Liberty
  # applies it only to the states that no condition covers. With reset off, scan off, D high and Q low
  # no condition of the kit's scan flop holds, so this pass gives its clock pin by the unconditional
  # table alone, for comparison.
  set held {RESET_B 1.0 SCE 0.0 D 1.0 Q 0.0}
  foreach {pin duty} $still {
    set port [get_property $pin lib_pin_name]
    if {[dict exists $held $port]} {
      sta::set_power_pin_activity $pin 0.0 [dict get $held $port]
    }
  }
  set fh [open $work/$window.clock_pins_unconditional.tsv w]
  foreach {name clock_pin master} $registers {
    if {[string match sg13g2_sdfrbpq_* $master]} {
      lassign [sta::instance_power [dict get $instances $name] $scene] internal
      puts $fh [format "%s\t%.6e" $name $internal]
    }
  }
  close $fh
  puts "power: $window instances written"
  exit
}

proc run {args} {
  if {[catch {exec {*}$args} output]} {
    puts $output
    error "power: [lindex $args 0] failed"
  }
  return $output
}

file mkdir $work
set block [ord::get_db_block]

# odb escapes the brackets of flattened names, the timer's names are plain
proc plain {name} {
  return [string map {\\ {}} $name]
}
read_sdc constraints/efov_func.sdc

# the clock network, traced from the clock ports through buffers, inverters and clock gates to the
# register and macro clock pins. A cell whose output net reaches a clock pin is a leaf; every other
# buffer and gate of the network stands above the leaves.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set kinds {}
proc kind {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set cell [get_lib_cells -quiet */$master]
    if {[string match *lgcp* $master]} {
      dict set kinds $master gate
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict set kinds $master repeater
    } else {
      dict set kinds $master other
    }
  }
  return [dict get $kinds $master]
}

set queue {}
foreach clock [get_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "power: clock [get_full_name $clock] has no port source"
    }
    lappend queue [$bterm getNet] root
  }
}
set clock_nets {}
set clock_cells {}
set leaves {}
set register_branch {}
set other_loads 0
while {[llength $queue]} {
  set queue [lassign $queue net branch]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $branch
  set leaf 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[$iterm isOutputSignal]} {
      set driver $name
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    if {[dict exists $sinks $pin]} {
      dict set register_branch $name [list $branch [[$iterm getMTerm] getName]]
      set leaf 1
      continue
    }
    set master [[$inst getMaster] getName]
    switch [kind $master] {
      gate {
        set child $name
      }
      repeater {
        set child $branch
      }
      default {
        incr other_loads
        continue
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] $child
      }
    }
    dict set clock_cells $name $child
  }
  if {$driver ne "" && [dict exists $clock_cells $driver]} {
    dict lappend leaves $driver $leaf
  }
}
set leaf_cells {}
foreach {name flags} $leaves {
  if {1 in $flags} {
    dict set leaf_cells $name 1
  }
}
if {[dict size $register_branch] != [dict size $sinks]} {
  error "power: the clock network reaches [dict size $register_branch] of [dict size $sinks] register and macro clock pins"
}
puts [format "power: clock network of %d nets, %d buffers and gates (%d leaves), %d register and macro clock pins, %d other loads" \
  [dict size $clock_nets] [dict size $clock_cells] [dict size $leaf_cells] [dict size $register_branch] $other_loads]

set fh [open $work/classes.tsv w]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $clock_cells $name]} {
    set class [expr {[dict exists $leaf_cells $name] ? "clock_leaf" : "clock_upper"}]
    puts $fh "$name\t[$master getName]\t$class\t[dict get $clock_cells $name]\t"
  } elseif {[$master isBlock]} {
    puts $fh "$name\t[$master getName]\tmacro\t[lindex [dict get $register_branch $name] 0]\t"
  } elseif {[dict exists $register_branch $name]} {
    lassign [dict get $register_branch $name] branch clock_pin
    puts $fh "$name\t[$master getName]\tregister\t$branch\t$clock_pin"
  } else {
    puts $fh "$name\t[$master getName]\tcell\t\t"
  }
}
close $fh

# every other net with its driver and loads, for the units of unnamed cells
set fh [open $work/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
  set driver port
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [plain [[$iterm getInst] getName]]
    } else {
      lappend loads [plain [[$iterm getInst] getName]]
    }
  }
  puts $fh "$driver\t[join $loads \t]"
}
close $fh

# each net with the pins on it, for the dumps
set fh [open $work/net_pins.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $fh "[$net getName]\t[join $pins \t]"
}
close $fh

# the workload run gives the windows
set simulator $work/sim/power
set log [run $simulator +test=workload +period_ns=10]
set fh [open $work/workload.log w]
puts $fh $log
close $fh
if {![regexp {(?n)^BENCH PASS\s*$} $log]} {
  error "power: the workload run on the routed netlist does not pass"
}
set windows {}
foreach name {frame_cycles busy_from_ns busy_to_ns idle_from_ns idle_to_ns} {
  if {![regexp "(?n)^FIGURE $name (\[0-9.\]+)\\s*$" $log -> value]} {
    error "power: the workload run prints no FIGURE $name"
  }
  dict set windows $name $value
}

# POWER_DUMPS=keep leaves each window's dump in place, and reuse reads a dump left in place instead of
# simulating the window again
set dumps [expr {[info exists ::env(POWER_DUMPS)] ? $::env(POWER_DUMPS) : "delete"}]
foreach window {busy idle} {
  set from [dict get $windows ${window}_from_ns]
  set to [dict get $windows ${window}_to_ns]
  if {$to <= $from} {
    error "power: the $window window runs from $from to $to ns"
  }
  if {$dumps ne "reuse" || ![file exists $work/$window.pins.vcd]} {
    puts [run $simulator +test=workload +period_ns=10 +window_from_ns=$from +window_to_ns=$to +window_file=$work/$window.vcd]
    puts [run $::env(PYTHON_EXE) scripts/checks/vcd_pins.py $work/net_pins.txt idle_power_top/bench/dut $work/$window.vcd $work/$window.pins.vcd]
    file delete $work/$window.vcd
  }
  set ::env(POWER_WINDOW) $window
  set report [run openroad -exit -no_init -threads 1 [info script]]
  if {$dumps ni {keep reuse}} {
    file delete $work/$window.pins.vcd
  }
  set fh [open $work/$window.log w]
  puts $fh $report
  close $fh
  if {![regexp {(?n)^vcd\s+(\d+)$} $report -> annotated] || ![regexp {(?n)^unannotated\s+(\d+)$} $report -> missing]
      || ![regexp "(?n)^power: $window design (\[0-9.\]+) mW, macros (\[0-9.\]+) mW$" $report -> total macros]
      || ![regexp "(?n)^power: $window instances written$" $report]} {
    error "power: no power or annotation for the $window window"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]
  if {$coverage < 95.0} {
    error [format "power: the %s dump annotates only %.1f%% of the pins" $window $coverage]
  }
  puts [format "power: %s %.4f mW with macros, %.1f%% of the pins annotated" $window $total $coverage]
  dict set windows ${window}_total_mw $total
  dict set windows ${window}_macros_mw $macros
  dict set windows ${window}_annotated_pct $coverage
}

set fh [open $work/windows.tsv w]
dict for {name value} $windows {
  puts $fh "$name\t$value"
}
close $fh
puts [run $::env(PYTHON_EXE) scripts/power/breakdown.py $work]
