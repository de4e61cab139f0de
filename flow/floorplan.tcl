source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

foreach lef $lefs { read_lef $lef }
read_verilog $out/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $flow_sdc
source $platform/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
set_dont_use $dont_use

# buffers from abc are rebuilt by repair later, with the real wire loads
remove_buffers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }

# core size: cells and macros at 52%, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# macro columns from the north edge: facing pairs with a pin channel, back-to-back pairs 20 um apart.
# The mosaic channels are taller, because each carries two banks' data, write data and address
# across its west mouth and overflowed there at 120 um.
set channel_height {west 120.0 east 180.0}
set pair_gap 20.0
set macro_halo 10.0
set columns {
  west {{u_kernel_store.u_bank0 u_kernel_store.u_bank1} {u_frame_store.u_bank0 u_frame_store.u_bank1} {u_frame_store.u_bank2 u_frame_store.u_bank3}}
  east {{u_mosaic_store.u_bank0 u_mosaic_store.u_bank1} {u_mosaic_store.u_bank2 u_mosaic_store.u_bank3}}
}
set macro_master {
  u_kernel_store RM_IHPSG13_1P_512x64_c2_bm_bist
  u_frame_store RM_IHPSG13_1P_512x64_c2_bm_bist
  u_mosaic_store RM_IHPSG13_1P_1024x64_c2_bm_bist
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_\w+_store)\.(u_bank\d)\.u_macro$} [$inst getName] -> store bank]} {
    error "macro [$inst getName] is not one of the stores' banks"
  }
  if {[[$inst getMaster] getName] ne [dict get $macro_master $store]} {
    error "[$inst getName] is a [[$inst getMaster] getName]"
  }
  dict set macros $store.$bank $inst
}
if {[dict size $macros] != 10} {
  error "expected ten macros, found [dict size $macros]"
}

set column_height {}
foreach {side pairs} $columns {
  set height [expr {$pair_gap * ([llength $pairs] - 1)}]
  foreach pair $pairs {
    foreach bank $pair {
      set height [expr {$height + [microns [[[dict get $macros $bank] getMaster] getHeight]]}]
    }
    set height [expr {$height + [dict get $channel_height $side]}]
  }
  dict set column_height $side $height
}

# The outline was fixed at RTL freeze from the trial netlist (52% at 3:2, raised to hold the taller
# macro column), so a later netlist keeps it and only its utilization moves.
set core_width 2889.60
set core_height 1927.80
set tallest [tcl::mathfunc::max {*}[dict values $column_height]]
if {$core_height < $tallest + $macro_halo} {
  error "core height $core_height um cannot hold the [format %.1f $tallest] um macro column"
}
puts [format "floorplan: the netlist alone would size the core at %.1f x %.1f um" \
  [expr {sqrt($core_area * $aspect)}] [expr {$core_area / sqrt($core_area * $aspect)}]]

# A routing corridor lies between the die's west edge and the west column, outside the core. Nets
# between the west ends of two channels cannot cross the macros, which block Metal1 to Metal4.
set margin_x [expr {21 * $site_width}]
set margin_west [expr {104 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_llx $margin_west
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros: the upper one of a pair upright with its pins down, the lower one mirrored with its pins up
set channels {}
foreach {side pairs} $columns {
  set top $core_ury
  foreach pair $pairs {
    lassign $pair upper_bank lower_bank
    set upper [dict get $macros $upper_bank]
    set lower [dict get $macros $lower_bank]
    set width [microns [[$upper getMaster] getWidth]]
    set x [expr {$side eq "west" ? $core_llx : $core_urx - $width}]
    set upper_y [expr {$top - [microns [[$upper getMaster] getHeight]]}]
    set lower_y [expr {$upper_y - [dict get $channel_height $side] - [microns [[$lower getMaster] getHeight]]}]
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
    dict set channels [lindex [split $upper_bank .] 0].[lindex [split $upper_bank .] 1] \
      [list $side $x [expr {$lower_y + [microns [[$lower getMaster] getHeight]]}] [expr {$x + $width}] $upper_y]
    set top [expr {$lower_y - $pair_gap}]
  }
}
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# keep-outs: no rows under a macro and its halo, nothing between back-to-back macros, and a
# density cap in the pin channels. The channels' own cells (capture flops and input repeaters) are
# placed there by script, and the cap keeps other logic out: a mosaic write-data driver that the
# placer put in one channel fed the other over 2.4 mm around the macro, since the channels end
# at the core edge. The cap is a soft blockage, which global placement obeys and the legalizer
# ignores: the legalizer treats any other blockage as hard and fails on the cells in the channels
# (DPL-0036), and create_blockage -soft with -max_density leaves the blockage hard.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {side pairs} $columns {
  for {set index 1} {$index < [llength $pairs]} {incr index} {
    set above [dict get $macros [lindex $pairs [expr {$index - 1}] 1]]
    set below [dict get $macros [lindex $pairs $index 0]]
    set box_above [$above getBBox]
    set box_below [$below getBBox]
    create_blockage -region [list [microns [$box_below xMin]] [microns [$box_below yMax]] \
                                  [microns [$box_below xMax]] [microns [$box_above yMin]]]
  }
}
foreach {name channel_box} $channels {
  lassign $channel_box side x1 y1 x2 y2
  set cap [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round(($y1 + $macro_halo) * $units)}] \
                                         [expr {round($x2 * $units)}] [expr {round(($y2 - $macro_halo) * $units)}]]
  $cap setSoft
  $cap setMaxDensity 20
}

# ties: synthesis leaves one of each kind, so each is split into ties of at most eight loads,
# taken in order along the macro edges; a tie that drives a port keeps only the port
set added_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set output [$inst findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [$box xMin] [$box yMin]]
  }
  set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
  set kept [expr {[llength [$net getBTerms]] ? 0 : 8}]
  for {set first $kept} {$first < [llength $loads]} {incr first 8} {
    set tie [odb::dbInst_create $block $master [$inst getName]_$first]
    set tie_net [odb::dbNet_create $block [$net getName]_$first]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $tie_net
    }
    incr added_ties
  }
}
puts "floorplan: $added_ties ties added"

# pins: frame input at the west mouths of the frame channels, tile output at the east mouths of
# the mosaic channels, clock in the middle of the south edge with the other south pins beside it
proc mouth {name} {
  lassign [dict get $::channels $name] side x1 y1 x2 y2
  return [format "%s:%.2f-%.2f" [expr {$side eq "west" ? "left" : "right"}] [expr {$y1 + 2}] [expr {$y2 - 2}]]
}
set upper_frame {}
set lower_frame {in_valid in_ready in_sof in_eol}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit < 16} { lappend lower_frame in_data\[$bit\] } else { lappend upper_frame in_data\[$bit\] }
}
set_io_pin_constraint -pin_names $upper_frame -region [mouth u_frame_store.u_bank0]
set_io_pin_constraint -pin_names $lower_frame -region [mouth u_frame_store.u_bank2]

set upper_tile {}
set lower_tile {tile_valid tile_ready tile_last irq}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit < 32} { lappend lower_tile tile_data\[$bit\] } else { lappend upper_tile tile_data\[$bit\] }
}
for {set bit 0} {$bit < 16} {incr bit} { lappend lower_tile tile_addr\[$bit\] }
set_io_pin_constraint -pin_names $upper_tile -region [mouth u_mosaic_store.u_bank0]
set_io_pin_constraint -pin_names $lower_tile -region [mouth u_mosaic_store.u_bank2]

set middle [expr {round(($core_llx + $core_urx) / 2 / $site_width) * $site_width}]
place_pin -pin_name clk -layer Metal4 -location [list $middle 0] -pin_size {0.4 2.0} -force_to_die_boundary
set register_port {reg_req reg_we reg_ack}
for {set bit 0} {$bit < 32} {incr bit} { lappend register_port reg_wdata\[$bit\] reg_rdata\[$bit\] }
for {set bit 0} {$bit < 8} {incr bit} { lappend register_port reg_addr\[$bit\] }
set test_pins {rst_n reg_clk reg_rst_n scan_en test_mode}
for {set bit 0} {$bit < 8} {incr bit} { lappend test_pins scan_in\[$bit\] scan_out\[$bit\] }
set_io_pin_constraint -pin_names $register_port -region [format "bottom:%.2f-%.2f" [expr {$middle + 20}] [expr {$middle + 420}]]
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" [expr {$middle - 220}] [expr {$middle - 20}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

swap_scan_flops

report_design_area
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
save_stage floorplan
