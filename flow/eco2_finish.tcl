# Finishing of the ECO 2 database with finish.tcl's output steps but no filler placement, since a
# metal-only change keeps every cell, fillers included. The wiring and the cells are first compared with
# release 2.0's, and nothing is written unless only the changed nets differ.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco2_wiring.tcl]
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

check_placement
global_connect

# cells: added, removed, moved (place or orientation) and resized, against the base
set base_cells [read_cells $out/route/base_cells.txt]
set cell_changes [dict create added {} removed {} moved {} resized {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    dict lappend cell_changes added $name
    continue
  }
  set base_cell [dict get $base_cells $name]
  dict unset base_cells $name
  if {[lindex $cell 0] ne [lindex $base_cell 0]} { dict lappend cell_changes resized $name }
  if {[lrange $cell 1 3] ne [lrange $base_cell 1 3]} { dict lappend cell_changes moved $name }
}
dict set cell_changes removed [dict keys $base_cells]

# nets: pins and shapes, special and regular. A changed net must have been listed; every other net
# keeps its wiring shape for shape.
set changed [read_names $::env(ECO2_CHANGED)]
set base_nets [read_wiring $out/route/base_wiring.txt]
set compared 0
set special 0
set rerouted {}
set differing {}
foreach net [$block getNets] {
  set name [$net getName]
  incr compared
  if {[$net isSpecial]} { incr special }
  set pins [net_pins $net]
  if {[lsearch -exact $changed $name] >= 0} {
    lappend rerouted $name
    if {[dict exists $base_nets $name]} { dict unset base_nets $name }
    continue
  }
  if {![dict exists $base_nets $name]} {
    lappend differing [list $name "not in the base and not listed as changed"]
    continue
  }
  lassign [dict get $base_nets $name] base_pins base_shapes
  dict unset base_nets $name
  if {$pins ne $base_pins} {
    lappend differing [list $name "pins changed but the net is not listed as changed"]
  } elseif {[net_shapes $net] ne $base_shapes} {
    lappend differing [list $name "wiring differs"]
  }
}
foreach name [dict keys $base_nets] {
  lappend differing [list $name "in the base only"]
}

set stream [open $out/route_compare.txt w]
puts $stream "# wiring and cells of the finished $out/route.odb against $::env(ECO2_BASE)/final.odb"
puts $stream "nets compared: $compared ($special special)"
puts $stream "nets changed and rerouted: [llength $rerouted]"
puts $stream "other nets differing: [llength $differing]"
foreach kind {added removed moved resized} {
  puts $stream "cells $kind: [llength [dict get $cell_changes $kind]]"
}
puts $stream "cells compared: [llength [$block getInsts]]"
foreach name $rerouted { puts $stream "rerouted $name" }
foreach item $differing { puts $stream "differs [lindex $item 0]: [lindex $item 1]" }
foreach kind {added removed moved resized} {
  foreach name [dict get $cell_changes $kind] { puts $stream "cell $kind $name" }
}
close $stream

set cell_count 0
foreach kind {added removed moved resized} {
  incr cell_count [llength [dict get $cell_changes $kind]]
}
puts "eco2_route: nets compared $compared, changed and rerouted [llength $rerouted], other nets differing [llength $differing]"
puts "eco2_route: cells added [llength [dict get $cell_changes added]], removed [llength [dict get $cell_changes removed]], moved [llength [dict get $cell_changes moved]], resized [llength [dict get $cell_changes resized]]"
if {[llength $differing] || $cell_count} {
  foreach item [lrange $differing 0 9] { puts "eco2_route: differs [lindex $item 0]: [lindex $item 1]" }
  error "eco2_route: the database differs from the base beyond the changed nets, see $out/route_compare.txt"
}

save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_abstract_lef -bloat_occupied_layers $out/efov.lef

# parasitics per corner, scaled as in finish.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
foreach {corner capacitance} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
  write_spef $out/$corner.spef
}

# GDS from the DEF with the kit's cell layouts merged in, as finish.tcl streams it
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach master $macro_masters { lappend gds_files $platform/gds/$master.gds }
set stream {
import sys
import klayout.db as db

tech_file, map_file, def_file, gds_out, top, lefs, gds_files = sys.argv[1:8]
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and "BITKIT" not in cell.name]
if empty:
    sys.exit("no layout for " + " ".join(sorted(empty)))
merged.write(gds_out)
print("gds: %d cells written to %s" % (merged.cells(), gds_out))
}
puts [exec $::env(PYTHON_EXE) - $platform/sg13g2.lyt $platform/sg13g2.map $out/final.def $out/final.gds \
  [[ord::get_db_block] getName] [join $lefs] [join $gds_files] << $stream]
