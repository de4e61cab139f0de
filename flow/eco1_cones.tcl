source [file join [file dirname [info script]] setup.tcl]

set netlist $::env(ECO1_NETLIST)
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] { read_lef $lef }
read_verilog $netlist
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# the registers whose next state the RTL patch changes, and the new ones
set changed_registers {
  u_regs.irq
  u_regs.irq_status\\[2\\]
  u_regs.irq_enable\\[0\\] u_regs.irq_enable\\[1\\] u_regs.irq_enable\\[2\\]
  u_regs.u_bridge.core_rdata\\[0\\] u_regs.u_bridge.core_rdata\\[1\\] u_regs.u_bridge.core_rdata\\[2\\]
}

proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfrbp|sdf|dl)} [[$inst getMaster] getName]]
}

# synthesis buffers are taken as wire, so a net stands for the net at the buffer tree's input
proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# A cone ends at a register, a port, a macro or a clock gate. Its tie cells are copied with it.
proc boundary {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] != 1} {
      error "eco1_cones: net [$net getName] has no driver"
    }
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $inst] || [string match RM_* $master] || [string match *slgcp* $master]} {
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }
  return {}
}

set cells {}
set boundaries {}
set queue {}
set registers {}
foreach name $changed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_cones: no register $name in $netlist"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      set net [source_net $net]
      lappend queue $net
    }
    lappend pins $pin [$net getName]
  }
  lappend registers [list $name [[$inst getMaster] getName] $pins]
}

# fan-in through combinational cells
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set kind [boundary $net]
  if {[llength $kind]} {
    dict set boundaries [$net getName] $kind
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      set pin_net [source_net $pin_net]
      lappend queue $pin_net
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# for each other input of a register, an old register of the same pin on the same net, whose net in the
# layout stands for it there
set siblings {}
foreach register $registers {
  lassign $register name master pins
  foreach {pin net_name} $pins {
    if {$pin in {D Q Q_N CLK}} continue
    set net [$block findNet $net_name]
    set found {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin && [$other getName] ni $changed_registers && [is_register $other]} {
        set found [$other getName]
        break
      }
    }
    if {$found eq ""} {
      error "eco1_cones: no old register shares $name/$pin"
    }
    dict set siblings $name $pin $found
  }
}

set stream [open $out/cones.tcl w]
puts $stream [list set eco_registers $registers]
puts $stream [list set eco_cells $cells]
puts $stream [list set eco_boundaries $boundaries]
puts $stream [list set eco_siblings $siblings]
close $stream
puts "eco1_cones: [llength $registers] registers, [dict size $cells] cone cells, [dict size $boundaries] boundary nets"
