source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_abstract_lef -bloat_occupied_layers $out/efov.lef

# parasitics per corner: the kit's rules are nominal, so the slow and fast corners scale capacitance
# by 1.12 and 0.88, the spread of the kit's other rule sets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
foreach {corner capacitance} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
  write_spef $out/$corner.spef
}

# GDS from the DEF with the kit's cell layouts merged in. The LEF and map paths are given in full, because
# the technology file takes them relative to the DEF's folder and a miss loses the vias with only a warning.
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
