read_db $::env(DIGEST_DB)

set file [open $::env(DIGEST_COMPONENTS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]] " "]
  incr count
}
close $file
puts "components: $count written to $::env(DIGEST_COMPONENTS)"
