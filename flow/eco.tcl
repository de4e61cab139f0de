source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set base $::env(ECO_BASE)
read_db $base/final.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# parasitics: the sign-off's extraction of this database where it is newer, else the run's own
set signoff_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
foreach {corner signoff_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $signoff_parasitics/$signoff_corner.spef
  if {$signoff_parasitics eq "" || ![file exists $spef] || [file mtime $spef] < [file mtime $base/final.odb]} {
    set spef $base/$corner.spef
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# ROUTE_ALLOW_CONGESTION as in route.tcl, for experiments only
set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}

remove_fillers
set before [snapshot]
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal

# only new and resized cells move in legalization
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

if {![llength $changed]} {
  puts "eco: nothing to repair"
  global_route -end_incremental {*}$congestion
  save_stage route
  exit
}

# rewire every net on a cell that is new, resized or moved
set after [snapshot]
set touched {}
dict for {name cell} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets rewired"
global_route -end_incremental {*}$congestion

set route_args [list \
  -output_drc $out/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp {*}$congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

save_stage route
