# Detailed routing of every net but the clock trunks, which route.tcl has routed alone on Metal4 and
# Metal5; the trunks are held as special wiring meanwhile.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir held_nets.tcl]
set ::clock_tree_built 1
load_stage trunk_route
set block [ord::get_db_block]
set antenna_diode sg13g2_antennanp
set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}

# the set-aside nets come back with their guides, and the trunks are held as special wiring
release_nets [read_held $out/trunk_route_held.txt]
set trunks {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} { lappend trunks $net }
}
set held [hold_nets $trunks]
puts "route: [dict size $held] trunk nets held"

set access_stage route
source [file join $flow_dir spare_access.tcl]

# every other net, with antenna repair; the cells on the held trunks keep their places
set locked [lock_placed_cells $trunks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
route_with_antenna_rounds signal [list -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1] \
  $antenna_diode $congestion
unlock_cells $locked
release_nets $held
foreach obstruction $access_points {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}

report_design_area
save_stage route
