source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
source [file join $flow_dir diodes.tcl]
load_stage cts

# trunks on Metal4 and Metal5 (the router counts every clock net without a register pin as a trunk)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Global route: Metal2 and Metal3 held back less than usual, since the SRAM pin channels route out on them
# and overflowed at their mouths with 0.65 and 0.5. With the capture flops in the channels every read-data
# net leaves through a mouth on Metal3 or Metal5, and 0.3 on Metal3 overflowed there by one track.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ROUTE_ALLOW_CONGESTION carries a run with overflow on to detailed routing, for experiments only
set congestion {}
set iterations {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
  set iterations {-congestion_iterations 10}
}

# slew and capacitance on placement parasitics: with global-route parasitics repair_design legalized
# the placement after every few buffers, a minute each time
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
legalize_cells route_repair

pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose {*}$congestion {*}$iterations

# slew and capacitance again on the global routes, which go round congested channels and the macros
# where placement estimates a straight wire: the layout of record's worst slew nets were routed at 1.5
# to 2.5 times their estimated length. Repair with the routes' own parasitics legalized the placement
# after every few buffers, so the routes' parasitics are written once and read back as annotation;
# the nets that repair adds or changes are estimated from placement. The new nets' own routes can go
# round again, so a second round repairs on their routes (on the clock-tree database of the layout of
# record, one round took 278 misses to 41).
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "route: round $round, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on global-route parasitics"
  if {!$misses} break
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $out/global_route_slow.spef
  read_spef -corner fast $out/global_route_fast.spef
  repair_design -slew_margin 20 -cap_margin 20
  legalize_cells route_slew
  global_route -end_incremental -congestion_report_file $out/congestion_design.rpt {*}$congestion {*}$iterations
}

# What repair leaves are nets whose route runs far longer than the straight wire that repair buffers
# for: it counts them repaired and adds nothing. Each gets a strong buffer beside its driver, which
# then drives the route that the router found.
proc long_route_nets {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -max_count 100000 }
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getNonDefaultRule] ne "NULL"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set nets [$db_net getName] [list $net $driver]
  }
  return $nets
}
estimate_parasitics -global_routing -spef_file $out/global_route.spef
set long_nets [long_route_nets]
if {[dict size $long_nets]} {
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $out/global_route_slow.spef
  read_spef -corner fast $out/global_route_fast.spef
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name item} $long_nets {
    lassign $item net driver
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name route_drive_$count \
      -net_name route_drive_net_$count -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr count
  }
  puts "route: $count nets long on their routes get a strong driver"
  legalize_cells route_drive
  global_route -end_incremental -congestion_report_file $out/congestion_drive.rpt {*}$congestion {*}$iterations
}
estimate_parasitics -global_routing
puts "route: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on global-route parasitics"

# timing on global-route parasitics
# The hold margin covers the fast corner's extraction, whose capacitance is 12% under the flow's
# estimate: the layout of record missed hold by 5 ps at a margin of 50 ps.
estimate_parasitics -global_routing
repair_setup 0.05
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
# a diode beside each macro input and each pin fed by a macro (diodes.tcl), after the last buffers
ensure_pin_diodes pin_diode
legalize_cells route_timing
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt {*}$congestion {*}$iterations

set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20 {*}$congestion
check_placement -verbose
check_antennas -report_file $out/antenna_global.rpt

# the routes' parasitics of the saved database, for the modes' timing of this stage
estimate_parasitics -global_routing -spef_file $out/global_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage global_route
