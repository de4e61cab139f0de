# floorplan targets
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.5
set aspect_tolerance 0.05

set out $::env(FLOW_OUT)
# cells and macros over the core, fill and antenna diodes left out
proc measure {stage} {
  set path $::out/$stage.odb
  if {![file exists $path]} {
    error "utilization: no $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $units}]
  set height [expr {double([$core dy]) / $units}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  odb::dbDatabase_destroy $db
  return [list $width $height $cells $macros $count]
}

lassign [measure floorplan] width height cells macros
set start [expr {100 * ($cells + $macros) / ($width * $height)}]
set aspect [expr {$width / $height}]
puts [format "utilization: floorplan core %.2f x %.2f um (%.3f:1), cells %.0f um2, macros %.0f um2, %.1f%%" \
  $width $height $aspect $cells $macros $start]

set placed_stage $::env(CHECK_STAGE)
lassign [measure $placed_stage] width height cells macros count
set placed [expr {100 * ($cells + $macros) / ($width * $height)}]
puts [format "utilization: %s %d cells, %.0f um2, macros %.0f um2, %.1f%% of the core, %.1f%% of the core outside the macros" \
  $placed_stage $count $cells $macros $placed [expr {100 * $cells / ($width * $height - $macros)}]]

set misses {}
if {abs($start - $target_utilization) > $utilization_tolerance} {
  lappend misses [format "floorplan utilization %.1f%%, target %.0f%%" $start $target_utilization]
}
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  lappend misses [format "core aspect %.3f, target %.1f" $aspect $target_aspect]
}
if {[llength $misses]} {
  puts "utilization: FAIL [join $misses {, }]"
  exit 1
}
puts [format "utilization: PASS floorplan %.1f%% (target %.0f%%), %s %.1f%%" $start $target_utilization $placed_stage $placed]
