set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 8
# reg_clk has few flops, so they make up the last chain on their own
set port_chain 7

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# every flop becomes its scan twin; scan_replace crashes once the grid is built, so this runs first
proc swap_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
}

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chain runs north on the western half of its flops and back south on the eastern half,
# so that it starts and ends near its pins on the south edge
proc order_by_location {units} {
  set by_x [lsort -integer -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# stitches the chains by location after global placement; the stages of a synchronizer stay
# together in order, so that its first stage feeds only its second and never ends a chain
proc stitch_scan_chains {sync_list} {
  global scan_chains port_chain
  set block [ord::get_db_block]

  set sync_names {}
  set fh [open $sync_list r]
  foreach name [split [read $fh] \n] {
    if {[string trim $name] ne ""} { dict set sync_names [string trim $name] 1 }
  }
  close $fh

  # each bit of a synchronizer is one unit, its stages in order: a stage is followed by the flop
  # that its output feeds
  set members {}
  foreach name [dict keys $sync_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "synchronizer stage $name is not in the netlist"
    }
    dict lappend members [string range $name 0 [expr {[string last . $name] - 1}]] $inst
  }
  set grouped {}
  set units {clk {} reg_clk {}}
  dict for {group stages} $members {
    set next {}
    set fed {}
    foreach inst $stages {
      foreach other $stages {
        set output [[$inst findITerm Q] getNet]
        if {$other ne $inst && $output ne "NULL" && [[$other findITerm D] getNet] eq $output} {
          dict set next $inst $other
          dict set fed $other 1
        }
      }
    }
    foreach first $stages {
      if {[dict exists $fed $first]} continue
      set order [list $first]
      while {[dict exists $next [lindex $order end]]} {
        lappend order [dict get $next [lindex $order end]]
      }
      if {[llength $order] < 2} {
        error "synchronizer stage [$first getName] feeds no second stage"
      }
      set clock [clock_source [$first findITerm CLK]]
      foreach inst $order {
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
          error "synchronizer $group spans two clocks"
        }
        dict set grouped [$inst getName] 1
      }
      if {![dict exists $units $clock]} {
        error "synchronizer $group is clocked by '$clock', which is neither clk nor reg_clk"
      }
      dict lappend units $clock [list $order {*}[location $first]]
    }
    foreach inst $stages {
      if {![dict exists $grouped [$inst getName]]} {
        error "synchronizer stage [$inst getName] is in a loop"
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![scan_flop $inst] || [dict exists $grouped [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $units $clock]} {
      error "[$inst getName] is clocked by '$clock', which is neither clk nor reg_clk"
    }
    dict lappend units $clock [list [list $inst] {*}[location $inst]]
  }

  # clk flops in bands of equal count from west to east, reg_clk flops in a chain of their own
  set core_units [lsort -integer -index 1 [dict get $units clk]]
  set core_chains [expr {$scan_chains - 1}]
  set chains {}
  set total [llength $core_units]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [order_by_location [lrange $core_units $first $last]]
  }
  dict set chains $port_chain [order_by_location [dict get $units reg_clk]]

  set test_mode [port_net test_mode]
  set and_master [[ord::get_db] findMaster sg13g2_and2_1]
  dict for {chain ordered} $chains {
    set previous [port_net scan_in\[$chain\]]
    set length 0
    foreach unit $ordered {
      foreach inst [lindex $unit 0] {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm Q] connect $previous
        }
        incr length
      }
    }

    # scan_out reads 0 in mission mode, so the chain's end is gated by test_mode; the port leaves
    # the tie that synthesis gave it
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie"
        }
      }
      $port disconnect
      if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        odb::dbInst_destroy $tie
      }
    }
    set output [odb::dbNet_create $block scan_out_$chain]
    $port connect $output
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $output
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    $gate setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain, $length flops"
  }
}
