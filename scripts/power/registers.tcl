yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(DESIGN_TOP) {*}$::env(ACTIVITY_RTL)
hierarchy -check -top $::env(DESIGN_TOP)

# load enables are found in each instance before flattening, so that the flops keep their instance
# in their names
yosys proc
opt_clean
opt_dff -nosdff
opt_clean

# the clock gate wrappers stay instances, so that each flop's clock can be traced to its gate
setattr -mod -set keep_hierarchy 1 efov_clock_gate*
flatten
opt_clean
write_json $::env(ACTIVITY_OUT)/registers.json
