# The clock trunks' detailed route, alone, on Metal4 and Metal5, in a session of its own: in the route
# stage's session, after its global routes, set_routing_layers did not reach the detailed router, which
# then routed the trunks on Metal2 to Metal5.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir held_nets.tcl]
set ::clock_tree_built 1
load_stage global_route

# Detailed routing in two passes. Routed together with the signals, the trunks reached 274 of 622 nets'
# pins over single-width Metal2 and Metal3 pieces of 3 to 25 um beside the tree's buffers (release
# 1.1), and alone on the whole stack still at 256 nets: the router runs the pin's via stack to the Metal4
# track that track assignment gave the trunk and joins near pins on Metal3. With Metal4 as the lowest
# routing layer and the trunks alone, every pin is reached by a via stack (no Metal2 or Metal3 wire, no
# marker, on the global routes of release 1.1). So the trunks are routed first, alone, on Metal4 and
# Metal5, with their antenna repair, here; then, in a session of its own (detailed_route.tcl), they are
# held as special wiring while every other net is routed on Metal2 to Metal5, and get their own wires
# back at the end.
set antenna_diode sg13g2_antennanp
set block [ord::get_db_block]
set trunks {}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunks $net } else { lappend others $net }
}
set aside [hold_nets $others]
puts "route: [llength $trunks] trunk nets routed alone, [dict size $aside] nets set aside"

set locked [lock_placed_cells]
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
route_with_antenna_rounds trunk [list -output_drc $out/trunk_drc.rpt -verbose 1] $antenna_diode {}
unlock_cells $locked
if {![file exists $out/trunk_drc.rpt] || [file size $out/trunk_drc.rpt] > 0} {
  error "route: the trunks' detailed route left markers in $out/trunk_drc.rpt"
}
set off [wire_off_layers $trunks {Metal4 Metal5}]
if {[llength $off]} {
  error "route: [llength $off] trunk nets have wire off Metal4 and Metal5: [lrange $off 0 9]"
}
write_held $aside $out/trunk_route_held.txt
save_stage trunk_route
