yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(FLOW_OUT)
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list \
  $sram_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]

# the gate without a test pin closes during shift and the test gate belongs to the gate wrappers;
# the scan swap has no twin for the set-reset flop
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib {*}$macro_libs

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_TOP)

# mark the synchronizer flops so that scan stitching can keep their stages together
synth -top $::env(DESIGN_TOP) -run :fine
setattr -set efov_sync_stage 1 efov_sync*/t:*dff* efov_reset_sync*/t:*dff*
flatten
synth -top $::env(DESIGN_TOP) -flatten -run fine:

# flops named after the registers they hold
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 10.0"
close $fh
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

set sync_flops [tee -q -s result.string select -list a:efov_sync_stage]
set fh [open $out/sync_flops.txt w]
foreach name $sync_flops { puts $fh [regsub {^[^/]+/} $name {}] }
close $fh

# cell counts by kind; the buffers are abc's and are removed at the floorplan
proc count {args} {
  return [llength [lsearch -all -inline -glob [split [tee -q -s result.string select -list {*}$args] \n] */*]]
}
set all [count t:sg13g2_*]
set flops [count t:sg13g2_dfrbp* t:sg13g2_sdf* t:sg13g2_dlh* t:sg13g2_dll*]
set ties [count t:sg13g2_tie*]
set buffers [count t:sg13g2_buf_* t:sg13g2_dlygate*]
set gates [count t:sg13g2_slgcp_1]
set fh [open $out/synth_cells.txt w]
puts $fh [format "synthesis: %d cells, %d logic, %d flops and latches, %d clock gates, %d ties, %d buffers, %d macros" \
  $all [expr {$all - $flops - $ties - $buffers - $gates}] $flops $gates $ties $buffers [count t:RM_IHPSG13_*]]
close $fh

tee -o $out/synth_check.txt check
set liberty_args [concat {*}[lmap lib [list $slow_lib {*}$macro_libs] {list -liberty $lib}]]
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
