set out $::env(FLOW_OUT)
set chain_count 8

# used spares, from the list that the spare mapping writes
source [file join [file dirname [info script]] used_spares.tcl]
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set used_registers {}
dict for {name entry} [read_used_spares $used_path scan_chains] {
  lassign $entry cell role pin_nets
  if {[string match "register *" $role]} { dict set used_registers $name $pin_nets }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $out/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "scan_chains: $text"
}

set buffer_cells {}
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::buffer_cells $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::buffer_cells $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::buffer_cells $name]
}

# the driver of a net, looking back through buffers: an instance pin, a port name or NULL
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc describe {source} {
  if {$source eq "NULL"} { return nothing }
  if {[string match *odb* $source]} { return [[$source getInst] getName]/[[$source getMTerm] getName] }
  return "port $source"
}

# Every flop is a scan flop and takes its scan data from a port or from another flop's Q. Spare
# flops are exempted by name because they stand in no chain, unless the list names them as used
# registers. The spare check holds the scan pins of the others.
set spare_flops spare_*
set successor {}
set scan_flops {}
set exempted 0
set exempted_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      miss "[$inst getName] ([$master getName]) is a flop without scan"
    }
    continue
  }
  if {[string match $spare_flops [$inst getName]] && ![dict exists $used_registers [$inst getName]]} {
    incr exempted
    lappend exempted_flops $inst
    continue
  }
  lappend scan_flops $inst
  set source [source_of [pin_net $inst SCD]]
  if {$source eq "NULL" || (![string match *odb* $source] && ![string match scan_in* $source])} {
    miss "[$inst getName]/SCD is driven by [describe $source]"
    continue
  }
  set key [expr {[string match *odb* $source] ? [[$source getInst] getName] : $source}]
  if {[dict exists $successor $key]} {
    miss "[describe $source] feeds two scan inputs, [dict get $successor $key] and [$inst getName]"
  }
  dict set successor $key [$inst getName]
  if {[source_of [pin_net $inst SCE]] ne "scan_en"} {
    miss "[$inst getName]/SCE is driven by [describe [source_of [pin_net $inst SCE]]]"
  }
}

# the gates are held open by scan_en in shift
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
  incr gates
  set source [source_of [pin_net $inst SCE]]
  if {$source ne "scan_en"} {
    miss "clock gate [$inst getName] has its SCE driven by [describe $source], not by scan_en"
  }
}
puts "scan_chains: $gates clock gates, [llength $scan_flops] scan flops, $exempted spare flops exempted by name"

# used spare flops: each a spare scan flop, wired as the list gives it
if {$used_path ne ""} {
  puts "scan_chains: [dict size $used_registers] used spare flops from $used_path chained like any other flop"
}
dict for {name pin_nets} $used_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    miss "$name is listed as a used register but is no scan flop of the database"
    continue
  }
  set present {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    lappend present $pin
    set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    if {![dict exists $pin_nets $pin]} {
      miss "$name/$pin is on $net, which the list leaves out"
    } elseif {[dict get $pin_nets $pin] ne $net} {
      miss "$name/$pin is on $net, the list gives [dict get $pin_nets $pin]"
    }
  }
  foreach pin [dict keys $pin_nets] {
    if {$pin ni $present} { miss "$name has no pin $pin of the list" }
  }
}

# every other spare flop on no chain: scan data from neither a flop nor a port, output into no scan input
foreach inst $exempted_flops {
  set name [$inst getName]
  set source [source_of [pin_net $inst SCD]]
  if {[string match scan_in* $source] ||
      ([string match *odb* $source] && [[[$source getInst] getMaster] isSequential])} {
    miss "$name takes its scan data from [describe $source] but is not a used register in the list"
  }
  if {[dict exists $successor $name]} {
    miss "$name feeds the scan input of [dict get $successor $name] but is not a used register in the list"
  }
}

# each chain from its scan_in to its scan_out, which reads the last flop through a gate on test_mode
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set node scan_in\[$chain\]
  set length 0
  while {[dict exists $successor $node] && $length <= [llength $scan_flops]} {
    set node [dict get $successor $node]
    incr length
  }
  set output [$block findBTerm scan_out\[$chain\]]
  set end [source_of [$output getNet]]
  if {$end ne "NULL" && ![[[$end getInst] getMaster] isSequential]} {
    set gate [$end getInst]
    set end NULL
    foreach input [$gate getITerms] {
      if {![$input isInputSignal]} continue
      set source [source_of [$input getNet]]
      if {$source eq "test_mode"} continue
      set end $source
    }
  }
  if {$end eq "NULL" || ![string match *odb* $end] || [[$end getInst] getName] ne $node} {
    miss "chain $chain ends on $node after $length flops, but scan_out\[$chain\] reads [describe $end]"
  }
  puts "scan_chains: chain $chain, $length flops, last $node"
  lappend lengths $length
  incr chained $length
}
if {$chained != [llength $scan_flops]} {
  miss "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
}

set fh [open $::env(CHECK_OUT)/scan_chains.args w]
puts $fh "+chain_lengths=[join $lengths ,]"
close $fh

if {[llength $misses]} {
  puts "scan_chains: FAIL [llength $misses] misses"
  exit 1
}
puts "scan_chains: PASS $chain_count chains, every clock gate on scan_en"
