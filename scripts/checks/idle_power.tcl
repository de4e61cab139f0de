# the specification's idle limit (15% of busy) and release 3.0's target for the standard cells idle (3.5 mW)
set idle_limit_pct 15.0
set idle_limit_mw 3.5
set out $::env(FLOW_OUT)
set work $::env(CHECK_OUT)/idle_power
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# one window: standard-cell power at the typical corner with the run's activity and extracted parasitics
if {[info exists ::env(CHECK_WINDOW)]} {
  set window $::env(CHECK_WINDOW)
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
  read_db $out/final.odb
  read_spef $out/typ.spef
  set ::clock_tree_built 1
  read_sdc constraints/efov_func.sdc
  read_vcd -scope idle_power_top/bench/dut $work/$window.pins.vcd
  report_activity_annotation
  report_power

  # design_power gives internal, switching, leakage and total for the design, then for the sequential,
  # combinational, clock, macro and pad groups
  set power [sta::design_power [sta::cmd_scene]]
  set cells [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
  puts [format "idle_power: %s standard cells %.4f mW, clock tree %.4f mW, macros %.4f mW" $window \
    [expr {1e3 * $cells}] [expr {1e3 * [lindex $power 15]}] [expr {1e3 * [lindex $power 19]}]]
  exit
}

proc run {args} {
  if {[catch {exec {*}$args} output]} {
    puts $output
    error "idle_power: [lindex $args 0] failed"
  }
  return $output
}

# each net with the pins on it, for the dumps
file mkdir $work
read_db $out/final.odb
set fh [open $work/net_pins.txt w]
foreach net [[ord::get_db_block] getNets] {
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
set simulator $work/sim/idle_power
set log [run $simulator +test=workload +period_ns=10]
set fh [open $work/workload.log w]
puts $fh $log
close $fh
set windows {}
foreach name {busy_from_ns busy_to_ns idle_from_ns idle_to_ns} {
  if {![regexp "(?n)^FIGURE $name (\[0-9.\]+)\\s*$" $log -> value]} {
    error "idle_power: the workload run prints no FIGURE $name"
  }
  dict set windows $name $value
}
if {![regexp {(?n)^BENCH PASS\s*$} $log]} {
  error "idle_power: the workload run on the routed netlist does not pass"
}

set results {}
foreach window {busy idle} {
  set from [dict get $windows ${window}_from_ns]
  set to [dict get $windows ${window}_to_ns]
  if {$to <= $from} {
    error "idle_power: the $window window runs from $from to $to ns"
  }
  puts [run $simulator +test=workload +period_ns=10 +window_from_ns=$from +window_to_ns=$to +window_file=$work/$window.vcd]
  puts [run $::env(PYTHON_EXE) scripts/checks/vcd_pins.py $work/net_pins.txt idle_power_top/bench/dut $work/$window.vcd $work/$window.pins.vcd]
  file delete $work/$window.vcd
  set ::env(CHECK_WINDOW) $window
  set report [run openroad -exit -no_init [info script]]
  file delete $work/$window.pins.vcd
  set fh [open $work/$window.log w]
  puts $fh $report
  close $fh
  if {![regexp "(?n)^idle_power: $window standard cells (\[0-9.\]+) mW.*$" $report line value]
      || ![regexp {(?n)^vcd\s+(\d+)$} $report -> annotated] || ![regexp {(?n)^unannotated\s+(\d+)$} $report -> missing]} {
    error "idle_power: no power or annotation for the $window window"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]
  if {$coverage < 95.0} {
    error [format "idle_power: the %s dump annotates only %.1f%% of the pins" $window $coverage]
  }
  puts [format "%s, %.1f%% of the pins annotated" $line $coverage]
  dict set results $window $value
}

set ratio [expr {100.0 * [dict get $results idle] / [dict get $results busy]}]
set summary [format "idle_power: idle %.4f mW over %.0f ns, busy %.4f mW over %.0f ns, %.1f%% (limit %.0f%%), idle at most %.1f mW" \
  [dict get $results idle] [expr {[dict get $windows idle_to_ns] - [dict get $windows idle_from_ns]}] \
  [dict get $results busy] [expr {[dict get $windows busy_to_ns] - [dict get $windows busy_from_ns]}] $ratio $idle_limit_pct \
  $idle_limit_mw]
set fh [open $::env(CHECK_OUT)/idle_power.rpt w]
puts $fh $summary
close $fh
puts $summary
set failed 0
if {$ratio > $idle_limit_pct} {
  puts [format "idle_power: FAIL idle is %.1f%% of busy, over %.0f%%" $ratio $idle_limit_pct]
  set failed 1
}
if {[dict get $results idle] > $idle_limit_mw} {
  puts [format "idle_power: FAIL idle %.4f mW, over %.1f mW" [dict get $results idle] $idle_limit_mw]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "idle_power: PASS"
