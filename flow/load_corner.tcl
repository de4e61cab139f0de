# the finished database of a run with one corner's libraries and parasitics
proc load_corner {run corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
  }
  read_db $run/final.odb
  read_spef $run/$corner.spef
}
