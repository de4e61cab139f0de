set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [info script]]
set out $::env(FLOW_OUT)

set_thread_count $::env(FLOW_THREADS)

set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters { lappend lefs $platform/lef/$master.lef }

# slow corner for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# the SRAM views come from the kit itself: the platform's copies give A_DOUT a maximum load of
# 6.4e-14 pF, which stops the resizer (RSZ-0169), where the kit's own views give 0.064 pF
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach master $macro_masters {
  read_liberty -corner slow $sram_views/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/${master}_fast_1p32V_m55C.lib
}

# the gate without a test pin closes during shift and the test gate belongs to the gate wrappers;
# the scan swap has no twin for the set-reset flop
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}

# the flow's constraints leave scan_en and test_mode free
set flow_sdc [file join $flow_dir .. constraints efov_flow.sdc]

source [file join $flow_dir channels.tcl]

proc load_stage {stage} {
  global out flow_sdc platform dont_use flow_dir
  read_db $out/$stage.odb
  read_sdc $flow_sdc
  source $platform/setRC.tcl
  source [file join $flow_dir layer_rc.tcl]
  set_dont_use $dont_use
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
}

# repair_timing can string dozens of single-input buffers along one path and then fail on it
# (50 in a row on the blend loop, 5.5 ns), so chains of four or more of its buffers are taken out
# again. Shorter chains stay: taking out pairs as well lost 0.3 ns at global route.
proc remove_buffer_chains {} {
  set next {}
  set fed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set chained {}
  dict for {head link} $next {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= 4} { lappend chained {*}$chain }
  }
  puts "remove_buffer_chains: [llength $chained] buffers in chains of four or more"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# Buffer removal is off because it would take out the macros' channel repeaters, which carry no logic.
proc repair_setup {margin args} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal {*}$args
  remove_buffer_chains
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal {*}$args
}
