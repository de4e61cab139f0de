source [file join [file dirname [info script]] setup.tcl]
load_stage global
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20

repair_setup 0.1 -max_utilization 70

legalize_cells place_repair
optimize_mirroring

# legalization moves cells by up to a few hundred microns off the macros, so repair once more
estimate_parasitics -placement
repair_setup 0.1 -max_utilization 70
legalize_cells place_setup
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# figures: cells by kind, cells and macros over the core, setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set kinds {flops 0 buffers 0 ties 0 gates 0 logic 0 macros 0}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    dict incr kinds macros
  } elseif {[string match sg13g2_sdf* $name]} {
    dict incr kinds flops
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    dict incr kinds buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr kinds ties
  } elseif {$name eq "sg13g2_slgcp_1"} {
    dict incr kinds gates
  } else {
    dict incr kinds logic
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
puts [format "place: %d cells: %d logic, %d flops, %d buffers, %d ties, %d clock gates, %d macros" \
  [llength [$block getInsts]] [dict get $kinds logic] [dict get $kinds flops] [dict get $kinds buffers] \
  [dict get $kinds ties] [dict get $kinds gates] [dict get $kinds macros]]
puts [format "place: utilization %.1f%%, worst setup slack %.3f ns, total negative slack %.3f ns, slow corner" \
  [expr {100 * $used / $core_area}] [sta::worst_slack -max] [sta::total_negative_slack -max]]

save_stage place
write_def $out/place.def
