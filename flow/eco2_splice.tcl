# The changed nets' wiring from the scratch route, written into the mapped database itself, which
# keeps every other net, cell and setting as the mapping left it.
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco2_wiring.tcl]
read_db $::env(ECO2_MAPPED)
set block [ord::get_db_block]

set changed [read_names $::env(ECO2_CHANGED)]
set stream [open $out/route/wires.txt]
set wires {}
while {[gets $stream line] >= 0} {
  dict set wires [lindex $line 0] [lrange $line 1 2]
}
close $stream
foreach name $changed {
  if {![dict exists $wires $name]} { error "eco2_route: changed net $name has no wiring from the scratch route" }
}
if {[dict size $wires] != [llength [lsort -unique $changed]]} {
  error "eco2_route: the scratch route wired [dict size $wires] nets for [llength $changed] changed nets"
}

# each spliced net must come out with exactly the shapes that the router drew
set rewired 0
set differing {}
dict for {name wire} $wires {
  lassign $wire calls shapes
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2_route: changed net $name is not in $::env(ECO2_MAPPED)" }
  if {[$net getWire] ne "NULL"} { incr rewired }
  if {![llength $calls]} {
    # a net with one pin left, without wire
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[pin_count $net] > 1} { error "eco2_route: $name has [pin_count $net] pins and no wiring from the scratch route" }
    continue
  }
  build_wire $net $calls
  if {[net_shapes $net] ne $shapes} { lappend differing $name }
}
if {[llength $differing]} {
  error "eco2_route: [llength $differing] spliced nets differ from the scratch route: [lrange $differing 0 9]"
}
puts "eco2_route: [dict size $wires] nets spliced into $::env(ECO2_MAPPED), shapes as routed ($rewired had wiring in it)"

# figures of the new wiring
set units [$block getDbUnitsPerMicron]
set length 0
set vias 0
set layers {}
set cuts {}
set trunks 0
dict for {name wire} $wires {
  if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} { incr trunks }
  set last {}
  foreach call [lindex $wire 0] {
    switch [lindex $call 0] {
      path {
        set layer [lindex $call 1]
        set last {}
      }
      point {
        lassign $call kind junction x y
        if {[llength $last]} {
          set segment [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
          set length [expr {$length + $segment}]
          if {$segment} { dict incr layers $layer $segment }
        }
        set last [list $x $y]
      }
      via - tech_via {
        incr vias
        set via [[ord::get_db_tech] findVia [lindex $call 2]]
        if {$via eq "NULL"} { set via [$block findVia [lindex $call 2]] }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} { dict incr cuts [[$box getTechLayer] getName] }
        }
      }
    }
  }
}
puts [format "eco2_route: nets routed %d (%d with the trunk rule), wirelength added %.1f um, vias added %d" \
  [dict size $wires] $trunks [expr {double($length) / $units}] $vias]
set used {}
dict for {layer amount} [lsort -stride 2 $layers] {
  lappend used [format "%s %.1f um" $layer [expr {double($amount) / $units}]]
}
dict for {layer count} [lsort -stride 2 $cuts] {
  lappend used "$layer $count"
}
puts "eco2_route: layers of the new wiring: [join $used {, }]"

set violations [check_antennas -report_file $out/antenna.rpt]
puts "eco2_route: antenna nets on the spliced database: $violations"
if {$violations} {
  error "eco2_route: $violations nets break the antenna rule, see $out/antenna.rpt"
}
save_stage route
