source [file join [file dirname [info script]] eco2_wiring.tcl]
read_db $::env(DUMP_DB)

if {[info exists ::env(DUMP_WIRING)]} {
  write_wiring $::env(DUMP_WIRING)
  write_cells $::env(DUMP_CELLS)
  puts "eco2_route: wiring and cells of $::env(DUMP_DB) written"
}

# The scratch DEF drops the placement blockages: the DEF writer gives a partial soft blockage both
# keywords, which its own reader refuses, and routing does not read them.
if {[info exists ::env(DUMP_DEF)]} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  write_def $::env(DUMP_DEF)
  puts "eco2_route: scratch DEF of $::env(DUMP_DB) written"
}
