# worst setup and hold of one mode at one corner, with the sign-off's constraints and extraction
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints efov_$mode.sdc]
read_spef [string map [list CORNER $corner SHORT [lindex [split $corner _] 0]] $::env(TIMING_SPEF)]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "eco1_timing: %s %s setup %.3f hold %.3f" $mode $corner [worst_slack -max] [worst_slack -min]]
