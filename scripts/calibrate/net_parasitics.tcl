source [file join [file dirname [info script]] .. .. flow setup.tcl]
set ::clock_tree_built 1
load_stage $::env(CAL_STAGE)
if {[info exists ::env(CAL_RC)] && $::env(CAL_RC) ne ""} {
  source $::env(CAL_RC)
}

set source $::env(CAL_SOURCE)
set table $::env(CAL_TABLE)
if {$source eq "spef"} {
  read_spef -corner slow $::env(CAL_SPEF)
} else {
  estimate_parasitics -$source -spef_file $::env(CAL_SPEF_OUT)
}

# one row a signal net: pins, capacitance at the slow corner, layer lengths in um
set corner [sta::find_scene slow]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grt_lengths [expr {$source eq "global_routing"}]
set tech_layers [[ord::get_db_tech] getLayers]
set file [open $table w]
puts $file "net\tclock\tpins\thpwl\tpin_cap\twire_cap\t[join $layers \t]\tvias"
foreach db_net [$block getNets] {
  if {[$db_net getSigType] in {POWER GROUND}} continue
  set by_layer [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
  set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  if {$pins < 2} continue
  set name [$db_net getName]
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} continue
  set pin_cap [$net pin_capacitance $corner max]
  set wire_cap [$net wire_capacitance $corner max]
  set clock [expr {[$db_net getSigType] eq "CLOCK" || [$db_net getNonDefaultRule] ne "NULL"}]
  set box [$db_net getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $units}]
  set row [list $name $clock $pins $hpwl $pin_cap $wire_cap]
  if {$grt_lengths} {
    set lengths [grt::route_layer_lengths $db_net]
    set vias 0
    foreach layer $tech_layers length $lengths {
      if {$layer eq ""} continue
      if {[$layer getType] eq "CUT"} {
        incr vias $length
      } elseif {[$layer getName] in $layers} {
        dict set by_layer [$layer getName] [expr {double($length) / $units}]
      }
    }
    foreach layer $layers { lappend row [dict get $by_layer $layer] }
    lappend row $vias
  } else {
    foreach layer $layers { lappend row 0.0 }
    lappend row 0
  }
  puts $file [join $row \t]
}
close $file
