# worst setup and hold of one sign-off mode at one corner, on a stage's database: with the given
# parasitics, else estimated from placement
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc [file join [file dirname [info script]] .. constraints efov_$mode.sdc]
if {$::env(TIMING_SPEF) ne ""} {
  read_spef [string map [list CORNER $corner SHORT [lindex [split $corner _] 0]] $::env(TIMING_SPEF)]
} else {
  source $platform/setRC.tcl
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -placement
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -group_path_count 1
puts [format "stage_timing: %s %s %s setup %.3f hold %.3f" $::env(TIMING_STAGE) $mode $corner [worst_slack -max] [worst_slack -min]]
