# The used spares from the list that the spare mapping writes (name,cell,role,pins), as a dict of
# name -> {cell role pin_nets}. An unreadable or malformed list stops the calling check with a FAIL line.
proc read_used_spares {path check} {
  set used {}
  if {$path eq ""} { return $used }
  if {![file readable $path]} {
    puts "$check: FAIL no $path"
    exit 1
  }
  set fh [open $path]
  set header 0
  set line_number 0
  while {[gets $fh line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {!$header} {
      set header [expr {$line eq "name,cell,role,pins"}]
      if {$header} continue
      puts "$check: FAIL $path line $line_number comes before the header name,cell,role,pins"
      exit 1
    }
    set fields [split $line ,]
    lassign $fields name cell role pins
    set pin_nets {}
    set parsed [expr {[llength $fields] == 4 && [regexp {^spare_\S+$} $name] && [regexp {^sg13g2_\w+$} $cell] &&
      [regexp {^(register \S+|logic|repeater|hold)$} $role]}]
    foreach token [regexp -all -inline {\S+} $pins] {
      if {![regexp {^([A-Za-z]\w*)=(\S+)$} $token -> pin net] || [dict exists $pin_nets $pin]} { set parsed 0 }
      dict set pin_nets $pin $net
    }
    if {!$parsed || ![dict size $pin_nets] || [dict exists $used $name]} {
      puts "$check: FAIL $path line $line_number does not read as name,cell,role,pins: $line"
      exit 1
    }
    dict set used $name [list $cell $role $pin_nets]
  }
  close $fh
  if {!$header} {
    puts "$check: FAIL $path has no header name,cell,role,pins"
    exit 1
  }
  return $used
}
