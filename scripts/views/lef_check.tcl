set lef $::env(VIEWS_LEF)
set def $::env(VIEWS_DEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set supply_layer TopMetal1
set chip_layer TopMetal2
set signal_layers {Metal2 Metal3 Metal4 Metal5}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "lef: $text"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster efov]
if {$master eq "NULL"} {
  puts "lef: FAIL $lef holds no macro efov"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }

# outline against the final DEF
set fh [open $def r]
set die ""
while {[gets $fh line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    break
  }
}
close $fh
if {$die eq ""} {
  miss "no DIEAREA in $def"
} elseif {$die ne [list [$master getWidth] [$master getHeight]]} {
  miss "size [microns [$master getWidth]] x [microns [$master getHeight]] um differs from the die of $def"
}

# supply pins on TopMetal1 only, signal pins on the signal layers
set signal_pins 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    miss "pin $name has no shape"
    continue
  }
  if {$kind in {POWER GROUND}} {
    dict set supplies $name $shapes
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne [list $supply_layer]} {
      miss "supply pin $name is on [join $layers {, }], not on $supply_layer alone"
    }
    continue
  }
  incr signal_pins
  foreach shape $shapes {
    if {[lindex $shape 0] ni $signal_layers} {
      miss "signal pin $name is on [lindex $shape 0]"
    }
  }
}
foreach {name kind} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "no supply pin $name"
  } elseif {[$mterm getSigType] ne $kind} {
    miss "$name is [$mterm getSigType], not $kind"
  }
}

# strap width and pitch of each supply
dict for {name shapes} $supplies {
  set widths [lsort -unique [lmap shape $shapes {format %.2f [microns [expr {[lindex $shape 3] - [lindex $shape 1]}]]}]]
  set centers [lsort -integer -unique [lmap shape $shapes {expr {([lindex $shape 1] + [lindex $shape 3]) / 2}}]]
  set pitches {}
  for {set index 1} {$index < [llength $centers]} {incr index} {
    lappend pitches [format %.2f [microns [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]]]
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  puts [format "lef: %s %d straps on %s, %s um wide, pitch %s um, x %.2f to %.2f um" $name [llength $shapes] [join $layers /] \
    [join $widths /] [join [lsort -unique $pitches] /] [microns [lindex $centers 0]] [microns [lindex $centers end]]]
}

# nothing on TopMetal2, which belongs to the chip
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq $chip_layer} {
    miss "obstruction on $chip_layer"
  }
  lappend obstructed $layer
}
dict for {name shapes} $supplies {
  foreach shape $shapes {
    if {[lindex $shape 0] eq $chip_layer} { miss "$name has a shape on $chip_layer" }
  }
}
puts "lef: $signal_pins signal pins, obstructions on [join [lsort -unique $obstructed] {, }]"

if {[llength $misses]} {
  puts "lef: FAIL [llength $misses] faults in $lef"
  exit 1
}
puts "lef: PASS $lef"
