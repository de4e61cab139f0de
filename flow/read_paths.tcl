# worst setup slack of each macro's read paths, from A_DOUT to the flops that capture it, in func
# at the slow corner on a finished run's database and its own extraction
source [file join [file dirname [info script]] load_corner.tcl]
load_corner $::env(READ_RUN) slow
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints efov_func.sdc]

set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
if {[llength $macros] != 10} {
  puts "read_paths: FAIL [llength $macros] macros in $::env(READ_RUN)/final.odb, not ten"
  exit 1
}
foreach macro $macros {
  set paths [find_timing_paths -from [get_pins $macro/A_DOUT*] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "read_paths: FAIL no timed path from $macro/A_DOUT"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "read_paths: %s setup %.3f ns to %s" $macro [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
