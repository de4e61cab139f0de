set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

proc fail {message} {
  puts "interface: FAIL $message"
  exit 1
}

proc read_abstract {path} {
  if {![file isfile $path]} { fail "no $path" }
  set database [odb::dbDatabase_create]
  odb::read_lef $database $::tech_lef
  if {[catch {odb::read_lef $database $path} library]} { fail "$path unreadable: $library" }
  if {$library eq "NULL" || [llength [$library getMasters]] != 1} {
    fail "$path holds no single macro"
  }
  return [lindex [$library getMasters] 0]
}

proc describe {master} {
  set units [[$master getLib] getDbUnitsPerMicron]
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr {double($value) / $units}]
        }]
        lappend shapes "[[$box getTechLayer] getName] $corners"
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  set size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  return [list $size $pins]
}

lassign [describe [read_abstract $::env(INTERFACE_REFERENCE)]] reference_size reference_pins
lassign [describe [read_abstract $::env(INTERFACE_LEF)]] size pins

set faults {}
if {$size ne $reference_size} {
  lappend faults "size $size, reference $reference_size"
}
dict for {name reference} $reference_pins {
  if {![dict exists $pins $name]} {
    lappend faults "$name missing"
    continue
  }
  lassign $reference reference_direction reference_use reference_shapes
  lassign [dict get $pins $name] direction use shapes
  if {$direction ne $reference_direction || $use ne $reference_use} {
    lappend faults "$name is $direction $use, reference $reference_direction $reference_use"
  }
  set lost [lmap shape $reference_shapes { if {$shape in $shapes} continue; set shape }]
  set new [lmap shape $shapes { if {$shape in $reference_shapes} continue; set shape }]
  if {[llength $lost] || [llength $new]} {
    lappend faults "$name has {[join $new {, }]} in place of {[join $lost {, }]}"
  }
}
dict for {name description} $pins {
  if {![dict exists $reference_pins $name]} { lappend faults "$name added" }
}

foreach fault $faults { puts "interface: $fault" }
if {[llength $faults]} {
  fail "[llength $faults] differences from $::env(INTERFACE_REFERENCE)"
}
puts "interface: PASS size $size, [dict size $pins] pins as in $::env(INTERFACE_REFERENCE)"
