source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
load_stage pdn

# the placer's routability estimate uses the same layer adjustment as a first global route
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

stitch_scan_chains $out/sync_flops.txt

# supplies of the cells that timing-driven placement and stitching added
global_connect

estimate_parasitics -placement
report_worst_slack -max
save_stage global
