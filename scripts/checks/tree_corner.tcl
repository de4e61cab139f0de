set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir load_corner.tcl]

# One corner and mode of a built tree: the finished database with its extraction, or with CHECK_STAGE
# a stage's database with placement estimates, as the flow's own stages time it.
proc load_tree {run corner mode} {
  set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
  if {$stage eq "final"} {
    load_corner $run $corner
    set ::clock_tree_built 1
    read_sdc constraints/efov_$mode.sdc
    return
  }

  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
  }
  if {![file exists $run/$stage.odb]} { error "no $run/$stage.odb" }
  read_db $run/$stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/efov_$mode.sdc
  source $platform/setRC.tcl
  source [file join $::flow_dir layer_rc.tcl]
  estimate_parasitics -placement
}

# The register clock pins that a clock reaches (every clock when none is given), with the macros' clock
# pins. A macro's A_BIST_CLK has no clock-to-output arc, so all_registers leaves it out, though it
# shares A_CLK's leaf net.
proc clock_sinks {{clock ""}} {
  set sinks [expr {$clock eq "" ? [all_registers -clock_pins] : [all_registers -clock $clock -clock_pins]}]
  set seen {}
  foreach pin $sinks { dict set seen [get_full_name $pin] 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set clocks [lmap reached [get_property $pin clocks] {get_name $reached}]
      if {![llength $clocks] || ($clock ne "" && [get_name $clock] ni $clocks)} continue
      if {[dict exists $seen [get_full_name $pin]]} continue
      dict set seen [get_full_name $pin] 1
      lappend sinks $pin
    }
  }
  return $sinks
}
