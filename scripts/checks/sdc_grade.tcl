# the grade
set ocv 0.05
set aging 0.04
set data_transition 0.9
set clock_transition 0.4
set grade_file constraints/efov_grade.sdc
set generator scripts/grade/derive_grade.tcl

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "sdc_grade: $text"
}

set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design efov

set fh [open $grade_file r]
set first_line [gets $fh]
close $fh
if {[string first $generator $first_line] < 0} {
  miss "$grade_file does not say that $generator wrote it"
}

# every file that an SDC sources is recorded
rename source source_file
proc source {args} {
  lappend ::sourced [file normalize [lindex $args end]]
  uplevel 1 [list source_file {*}$args]
}

# one mode a session, so that nothing of another file stays in force
set ::sourced {}
if {[catch {read_sdc $sdc} message]} {
  miss "$sdc: $message"
} else {
  if {[file normalize $grade_file] ni $::sourced} {
    miss "$sdc does not source $grade_file"
  }

  set dump [file join $::env(CHECK_OUT) [file rootname [file tail $sdc]].written.sdc]
  write_sdc $dump
  set fh [open $dump r]
  set text [read $fh]
  close $fh
  set text [string map [list "\\\n" " "] $text]

  set derates {}
  set data_limit ""
  set clock_limits {}
  foreach line [split $text \n] {
    if {[regexp {^set_timing_derate (.*) ([0-9.]+)$} $line -> flags value]} {
      set side [expr {"-early" in $flags ? "early" : "late"}]
      set kinds {}
      foreach kind {cell_delay net_delay cell_check} {
        if {"-$kind" in $flags} { lappend kinds $kind }
      }
      if {![llength $kinds]} { set kinds {cell_delay net_delay} }
      foreach kind $kinds {
        set key $side/$kind
        if {[dict exists $derates $key]} {
          set value [expr {$side eq "early" ? max($value, [dict get $derates $key]) : min($value, [dict get $derates $key])}]
        }
        dict set derates $key $value
      }
    } elseif {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
      dict set clock_limits $clock $value
    } elseif {[regexp {^set_max_transition ([0-9.]+) \[current_design\]} $line -> value]} {
      set data_limit $value
    }
  }

  set expected [dict create \
    early/cell_delay [expr {1 - $ocv}] early/net_delay [expr {1 - $ocv}] \
    late/cell_delay [expr {(1 + $ocv) * (1 + $aging)}] late/net_delay [expr {1 + $ocv}]]
  dict for {key value} $expected {
    if {![dict exists $derates $key]} {
      miss "$sdc sets no $key derate"
    } elseif {[string match early/* $key] ? [dict get $derates $key] > $value + 1e-4 : [dict get $derates $key] < $value - 1e-4} {
      miss "$sdc: $key derate [dict get $derates $key], the grade asks for [format %.4f $value]"
    }
  }
  if {$data_limit eq "" || $data_limit > $data_transition} {
    miss "$sdc: data transition limit '$data_limit', the grade asks for $data_transition"
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $clock_limits $name] || [dict get $clock_limits $name] > $clock_transition} {
      miss "$sdc: clock $name has no clock-path transition limit of $clock_transition"
    }
  }
  puts "sdc_grade: $sdc derates [lsort -stride 2 $derates], transition $data_limit data, [lsort -stride 2 $clock_limits] clock"
}

if {[llength $failures]} {
  puts "sdc_grade: FAIL $sdc, [llength $failures] misses"
  exit 1
}
puts "sdc_grade: PASS $sdc"
