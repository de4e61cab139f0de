foreach variable {FLOW_OUT TEST_OUT SPARE_BASE_LOG} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "cover: FAIL $variable is not set"
    exit 1
  }
}
set fh [open $::env(SPARE_BASE_LOG)]
set base_log [read $fh]
close $fh
if {![regexp {spares: access points checked on \d+ spare pins} $base_log]} {
  puts "cover: FAIL $::env(SPARE_BASE_LOG) holds no access-point result"
  exit 1
}

read_db $::env(FLOW_OUT)/final.odb
set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findRoutingLayer 2]

# An open inverter output is a single straight bar, so one wire along it covers every spot on it. The
# pin must have an access point on the unchanged database, or the test would show nothing.
set chosen NULL
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match spare_* $name]} continue
  set inst [$block findInst $name]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL" || [string first "no access point at $name/Y " $base_log] >= 0} continue
  set chosen $output
  break
}
if {$chosen eq "NULL"} {
  puts "cover: FAIL no open spare inverter output with an access point"
  exit 1
}
set pin [[$chosen getInst] getName]/Y

# a Metal2 wire of a new net along the middle of the pin, 1 um past both ends
set box [$chosen getBBox]
set grid [[ord::get_db_tech] getManufacturingGrid]
set x [expr {([$box xMin] + [$box xMax]) / 2 / $grid * $grid}]
set net [odb::dbNet_create $block spare_access_cover]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal2 ROUTED
$encoder addPoint $x [expr {[$box yMin] - 1000}]
$encoder addPoint $x [expr {[$box yMax] + 1000}]
$encoder end

file mkdir $::env(TEST_OUT)
write_db $::env(TEST_OUT)/final.odb
set fh [open $::env(TEST_OUT)/pin.txt w]
puts $fh $pin
close $fh
puts [format "cover: %s wire of spare_access_cover over %s at x %.3f um" [$metal2 getName] $pin [expr {double($x) / [$block getDbUnitsPerMicron]}]]
