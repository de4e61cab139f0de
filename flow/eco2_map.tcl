set flow_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set base $::env(ECO2_BASE)
set parasitics $::env(ECO2_PARASITICS)
set patched_netlist $::env(ECO2_NETLIST)
set out $::env(ECO2_MAP)
file mkdir $out

# libraries of the three extracted corners
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow typ fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty -corner $corner $sram_views/${master}_$macros.lib
  }
}
read_db $base/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8

proc db_name {name} { return [string map [list \[ \\\[ \] \\\]] $name] }
proc rtl_name {name} { return [string map [list \\\[ \[ \\\] \]] $name] }
proc microns {value} { return [expr {double($value) / $::units}] }

# the change: the comparison of the base's netlist with the patched synthesis, register by register
write_verilog $out/base.v
set comparison [exec python3 [file join $flow_dir eco2_change.py] --released $out/base.v --patched $patched_netlist \
  --liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib --hold scan_en=0 test_mode=0]
set found {new {} changed {} {released only} {}}
foreach line [split $comparison \n] {
  puts $line
  if {[regexp {^eco2_change: (new|changed|released only) (\S+)$} $line -> kind name]} { dict lappend found $kind $name }
}
set status_register {u_regs.irq_status[3]}
set enable_register {u_regs.irq_enable[3]}
set irq_register {u_regs.irq}
set read_register {u_regs.u_bridge.core_rdata[3]}
if {[lsort [dict get $found new]] ne [lsort [list $status_register $enable_register]]
    || [lsort [dict get $found changed]] ne [lsort [list $irq_register $read_register]]} {
  error "eco2_map: the patched netlist differs from the base by new registers {[dict get $found new]} and changed\
    registers {[dict get $found changed]}, where this mapping makes $status_register and $enable_register and changes\
    $irq_register and $read_register"
}
foreach name [dict get $found {released only}] {
  if {![string match spare_* $name]} { error "eco2_map: register $name of the base is not in the patched netlist" }
}
puts "eco2_map: change: new registers $status_register and $enable_register, next state changed at $irq_register\
  and $read_register, [llength [dict get $found {released only}]] spare flops unused"

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# signal loads, antenna diodes aside, and output ports
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend found $iterm
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

# loads that the mapping adds to or takes from existing nets
set added_loads {}
proc room {net} {
  set count [llength [loads $net]]
  if {[dict exists $::added_loads [$net getName]]} { incr count [dict get $::added_loads [$net getName]] }
  return [expr {$::fanout_limit - $count}]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the nearest pin of a net to a point, {distance x y}, pins about to leave the net aside
proc nearest_pin {net point {leaving {}}} {
  set best {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getId] in $leaving} continue
    lappend points [center $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend points [center $bpin] }
  }
  foreach pin_point $points {
    set cost [distance $pin_point $point]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost {*}$pin_point] }
  }
  return $best
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} { error "eco2_map: no register $name in the base" }
  return $inst
}

set cell_kinds {}
proc cell_kind {master} {
  if {![dict exists $::cell_kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} { set kind buffer }
    if {$cell ne "" && [get_property $cell is_inverter]} { set kind inverter }
    dict set ::cell_kinds $master $kind
  }
  return [dict get $::cell_kinds $master]
}

# Truth tables. A table over n variables is an integer of 2^n bits, one for each assignment, and a cell
# output's table follows from its Liberty function over the tables of its inputs.
proc variable_table {index count} {
  set width [expr {1 << ($index + 1)}]
  set table [expr {((1 << (1 << $index)) - 1) << (1 << $index)}]
  while {$width < (1 << $count)} {
    set table [expr {$table | ($table << $width)}]
    set width [expr {2 * $width}]
  }
  return $table
}

set gate_functions {}
proc gate_function {master pin} {
  global gate_functions
  if {![dict exists $gate_functions $master/$pin]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set text [expr {$port eq "" ? "" : [$port function]}]
    if {$text eq "" || [string match *IQ* $text]} {
      dict set gate_functions $master/$pin {}
    } else {
      regsub -all {[A-Za-z_][A-Za-z_0-9]*} $text {$table(&)} text
      regsub -all {\m1\M} $text {$mask} text
      dict set gate_functions $master/$pin [string map {! ~ * & + |} $text]
    }
  }
  return [dict get $gate_functions $master/$pin]
}

# the table of a cell output from the tables of its input nets, or nothing where one is unknown;
# forced gives pins a table of their own, by INSTANCE/PIN
proc output_table {output tables mask {forced {}}} {
  set inst [$output getInst]
  set function [gate_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
  if {$function eq ""} { return "" }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set pin [[$input getMTerm] getName]
    if {[dict exists $forced [$inst getName]/$pin]} {
      set table($pin) [dict get $forced [$inst getName]/$pin]
      continue
    }
    set net [$input getNet]
    if {$net eq "NULL" || ![dict exists $tables [$net getName]]} { return "" }
    set table($pin) [dict get $tables [$net getName]]
  }
  return [expr "($function) & \$mask"]
}

# terms that the new logic takes from existing nets, as functions of the bridge's held request and
# handshake registers, the held write data bit 3 and the input unit's error register
set term_registers {}
for {set bit 0} {$bit < 8} {incr bit} { lappend term_registers "u_regs.u_bridge.access_addr\[$bit\]" }
lappend term_registers u_regs.u_bridge.access_write u_regs.u_bridge.core_ack u_regs.u_bridge.u_port_reset_sync.q \
  u_regs.u_bridge.u_request_sync.q {u_regs.u_bridge.access_wdata[3]} u_input.input_error
set count [llength $term_registers]
set mask [expr {(1 << (1 << $count)) - 1}]
set tables {}
set variables {}
set queue {}
foreach name $term_registers {
  set net [[[find_register $name] findITerm Q] getNet]
  dict set variables $name [variable_table [dict size $variables] $count]
  dict set tables [$net getName] [dict get $variables $name]
  lappend queue $net
}

# every net that is a function of those registers alone, forward from their outputs
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $tables [[$output getNet] getName]]} continue
      set table [output_table $output $tables $mask]
      if {$table eq ""} continue
      dict set tables [[$output getNet] getName] $table
      lappend queue [$output getNet]
    }
  }
}

proc address {value} {
  set table $::mask
  for {set bit 0} {$bit < 8} {incr bit} {
    set variable [dict get $::variables "u_regs.u_bridge.access_addr\[$bit\]"]
    set table [expr {(($value >> $bit) & 1) ? $table & $variable : $table & ~$variable}]
  }
  return [expr {$table & $::mask}]
}
set access [expr {[dict get $variables u_regs.u_bridge.u_port_reset_sync.q] & [dict get $variables u_regs.u_bridge.u_request_sync.q]
  & ~[dict get $variables u_regs.u_bridge.core_ack] & $mask}]
set write [expr {$access & [dict get $variables u_regs.u_bridge.access_write]}]
set status_address 0x0C
set enable_address 0x4C
set targets [dict create \
  status_write [expr {$write & [address $status_address]}] \
  enable_write [expr {$write & [address $enable_address]}] \
  status_address [address $status_address] \
  enable_address [address $enable_address] \
  write_data [dict get $variables {u_regs.u_bridge.access_wdata[3]}] \
  input_error [dict get $variables u_input.input_error]]

# terms: {positive {nets} negative {nets}}
set terms {}
dict for {term target} $targets {
  set nets {positive {} negative {}}
  dict for {name table} $tables {
    if {$table == $target} { dict lappend nets positive $name }
    if {$table == ($mask & ~$target)} { dict lappend nets negative $name }
  }
  if {![llength [concat {*}[dict values $nets]]]} { error "eco2_map: no net of the base carries $term" }
  dict set terms $term $nets
  puts "eco2_map: term $term on [join [concat [dict get $nets positive] [lmap name [dict get $nets negative] { string cat ~ $name }]] {, }]"
}
puts "eco2_map: terms proved on all [expr {1 << $count}] states of [join $term_registers {, }], among the [dict size $tables]\
  nets that are functions of those registers alone"

# The read data cut. The bridge loads core_rdata[3] with access_rdata[3] on an access and with 0 on a
# write access. Synthesis has folded part of the read address decode into that load qualification, so
# no single net carries access_rdata[3]; the new term is instead ORed into a pin where a 1, at either
# of the two addresses at which the term can be 1, leaves the flop's D input as
# access ? !access_write : Q. Each input pin of the cells within four levels of the flop is tried so;
# nets whose support leaves the handshake and address registers and that lie off the forced pin's path
# are free variables, which the result must not depend on. The valid pin nearest the flop is taken: it
# lies between the read multiplexer and the bridge's load qualification, which stays as it is.
set read_flop [find_register $read_register]
set qualifiers {u_regs.u_bridge.core_ack u_regs.u_bridge.u_port_reset_sync.q u_regs.u_bridge.u_request_sync.q u_regs.u_bridge.access_write}
for {set bit 0} {$bit < 8} {incr bit} { lappend qualifiers "u_regs.u_bridge.access_addr\[$bit\]" }
set qualifier_nets {}
foreach name $qualifiers { lappend qualifier_nets [[[find_register $name] findITerm Q] getNet] }
lappend qualifier_nets [[$read_flop findITerm Q] getNet]

set cone_depth {}
set cone_gates {}
set queue [list [[$read_flop findITerm D] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net depth]
  if {[dict exists $cone_depth [$net getName]] || $net in $qualifier_nets} continue
  dict set cone_depth [$net getName] $depth
  set output [driver $net]
  if {$output eq "NULL" || [gate_function [[[$output getInst] getMaster] getName] [[$output getMTerm] getName]] eq ""} continue
  dict set cone_gates [[$output getInst] getName] $depth
  foreach input [[$output getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] [expr {$depth + 1}] }
  }
}

# whether a net's cone reaches only the qualifier registers and the flop's own output
set qualified {}
proc qualified_net {net} {
  global qualified qualifier_nets
  set name [$net getName]
  if {[dict exists $qualified $name]} { return [dict get $qualified $name] }
  dict set qualified $name 0
  set result [expr {$net in $qualifier_nets}]
  set output [driver $net]
  if {!$result && $output ne "NULL" && [gate_function [[[$output getInst] getMaster] getName] [[$output getMTerm] getName]] ne ""} {
    set result 1
    foreach input [[$output getInst] getITerms] {
      if {![$input isInputSignal]} continue
      if {[$input getNet] eq "NULL" || ![qualified_net [$input getNet]]} { set result 0 }
    }
  }
  dict set qualified $name $result
  return $result
}

set d_net [[$read_flop findITerm D] getNet]
proc path_nets {inst_name} {
  global cone_gates d_net
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findInst $inst_name]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] 1
      if {$net eq $d_net} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [dict exists $cone_gates [[$load getInst] getName]]} { lappend queue [$load getInst] }
      }
    }
  }
  return $nets
}

# D's table with one pin forced to 1, compared with the bridge's load rule; the tables of the path and
# of the qualified nets follow from the variables
proc cut_table {pin_inst pin_name} {
  global qualifier_nets d_net
  set path [path_nets $pin_inst]
  if {![dict exists $path [$d_net getName]]} { return "" }

  # variables: the qualifier registers, the flop's output and every net that feeds the path from off it
  set names [lmap net $qualifier_nets { $net getName }]
  set order {}
  set queue [list $d_net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]] || [$net getName] in $names} continue
    dict set seen [$net getName] 1
    if {![dict exists $path [$net getName]] && [qualified_net $net]} {
      lappend order $net
    } elseif {![dict exists $path [$net getName]]} {
      lappend names [$net getName]
      continue
    } else {
      lappend order $net
    }
    set output [driver $net]
    foreach input [[$output getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getInst] getName] eq $pin_inst && [[$input getMTerm] getName] eq $pin_name} continue
      lappend queue [$input getNet]
    }
  }
  if {[llength $names] > 16} { return "" }
  set count [llength $names]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set tables {}
  foreach name $names { dict set tables $name [variable_table [dict size $tables] $count] }
  set forced [dict create $pin_inst/$pin_name $mask]
  for {set pass 0} {$pass <= [llength $order] && ![dict exists $tables [$d_net getName]]} {incr pass} {
    foreach net [lreverse $order] {
      if {[dict exists $tables [$net getName]]} continue
      set table [output_table [driver $net] $tables $mask $forced]
      if {$table ne ""} { dict set tables [$net getName] $table }
    }
  }
  if {![dict exists $tables [$d_net getName]]} { return "" }
  set value(q) [dict get $tables [[[$::read_flop findITerm Q] getNet] getName]]
  foreach name $::qualifiers net [lrange $qualifier_nets 0 end-1] { set value($name) [dict get $tables [$net getName]] }
  set access [expr {$value(u_regs.u_bridge.u_port_reset_sync.q) & $value(u_regs.u_bridge.u_request_sync.q)
    & ~$value(u_regs.u_bridge.core_ack)}]
  set wanted [expr {(($access & ~$value(u_regs.u_bridge.access_write)) | (~$access & $value(q))) & $mask}]
  set care 0
  foreach address [list $::status_address $::enable_address] {
    set decoded $mask
    for {set bit 0} {$bit < 8} {incr bit} {
      set variable $value(u_regs.u_bridge.access_addr\[$bit\])
      set decoded [expr {(($address >> $bit) & 1) ? $decoded & $variable : $decoded & ~$variable}]
    }
    set care [expr {$care | ($decoded & $mask)}]
  }
  return [expr {(([dict get $tables [$d_net getName]] ^ $wanted) & $care) == 0}]
}

set read_cuts {}
dict for {name depth} $cone_gates {
  if {$depth > 3} continue
  set inst [$block findInst $name]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    if {[cut_table $name [[$input getMTerm] getName]] eq "1"} { lappend read_cuts [list $depth $input] }
  }
}
if {![llength $read_cuts]} { error "eco2_map: no pin in the D cone of $read_register takes a 1 as the read data" }
set read_cuts [lsort -integer -index 0 $read_cuts]
set nearest [lindex $read_cuts 0 0]
set read_pins [lmap cut $read_cuts { if {[lindex $cut 0] != $nearest} continue; lindex $cut 1 }]
foreach cut $read_cuts {
  lassign $cut depth iterm
  puts "eco2_map: read data cut candidate [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName],\
    [expr {$depth + 1}] cells ahead of $read_register/D"
}
set read_pin [lindex [lsort -command {apply {{a b} {
  string compare [[$a getMTerm] getName] [[$b getMTerm] getName] }}} $read_pins] 0]
set irq_flop [find_register $irq_register]
set irq_pin [$irq_flop findITerm D]
puts "eco2_map: cut irq: $irq_register/D on [[$irq_pin getNet] getName], driven by\
  [[[driver [$irq_pin getNet]] getInst] getName]; the new term is ORed in front of the pin"
puts "eco2_map: cut read data: [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName] on [[$read_pin getNet] getName],\
  proved: with the pin at 1 at addresses 0x0C and 0x4C, $read_register/D is access ? !access_write : Q, so the new term\
  is ORed in front of it"

# The new logic by role: {function {input ...}}, the inputs being the existing terms above, the old
# nets at the two cuts, the new registers' outputs (status, enable) and the outputs of other roles.
# IRQ_STATUS and IRQ_ENABLE are exclusive addresses, so the read term selects the enable bit at 0x4C and
# the qualified status bit elsewhere.
set patch {
  enable_next  mux  {enable_write enable write_data}
  error_set    and  {input_error enable}
  clear_n      nand {status_write write_data}
  status_kept  and  {status clear_n}
  status_next  or   {error_set status_kept}
  irq_term     and  {status_next enable_next}
  irq_next     or   {irq_cut irq_term}
  read_status  and  {status_address status}
  read_term    mux  {enable_address read_status enable}
  read_next    or   {read_cut read_term}
}
set registers [dict create status [list $status_register status_next] enable [list $enable_register enable_next]]
set cuts [dict create irq_cut $irq_pin read_cut $read_pin]
set cut_outputs [dict create irq_next $irq_pin read_next $read_pin]

# Each function in the spare cells of an island: {master {pin {input polarity} ...} ?inverter?}. A form
# with inverted inputs serves only where the base carries those terms inverted, and a form that ends in
# an inverter takes a spare inverter beside its gate. A copy gives a term from a net that carries it, in a
# buffer or in a gate whose inputs share that net, or from a net that carries it inverted, in an inverting
# cell; a repeat gives a term's complement from a net that carries it inverted, in a buffer or such a
# gate, for the forms that take the term inverted.
set forms {
  and  {{sg13g2_and2_1 {A {0 +} B {1 +}}} {sg13g2_nor2_1 {A {0 -} B {1 -}}} {sg13g2_nand2_1 {A {0 +} B {1 +}} sg13g2_inv_1}}
  or   {{sg13g2_or2_1 {A {0 +} B {1 +}}} {sg13g2_nand2_1 {A {0 -} B {1 -}}} {sg13g2_nor2_1 {A {0 +} B {1 +}} sg13g2_inv_1}}
  nand {{sg13g2_nand2_1 {A {0 +} B {1 +}}} {sg13g2_or2_1 {A {0 -} B {1 -}}} {sg13g2_and2_1 {A {0 +} B {1 +}} sg13g2_inv_1}}
  mux  {{sg13g2_mux2_1 {S {0 +} A0 {1 +} A1 {2 +}}} {sg13g2_mux2_1 {S {0 -} A0 {2 +} A1 {1 +}}}}
  flop {{sg13g2_sdfrbpq_1 {D {0 +}}}}
  copy {{sg13g2_buf_8 {A {0 +}}} {sg13g2_buf_4 {A {0 +}}} {sg13g2_and2_1 {A {0 +} B {0 +}}} {sg13g2_or2_1 {A {0 +} B {0 +}}}
        {sg13g2_inv_1 {A {0 -}}} {sg13g2_nand2_1 {A {0 -} B {0 -}}} {sg13g2_nor2_1 {A {0 -} B {0 -}}}}
  repeat {{sg13g2_buf_8 {A {0 -}}} {sg13g2_buf_4 {A {0 -}}} {sg13g2_and2_1 {A {0 -} B {0 -}}} {sg13g2_or2_1 {A {0 -} B {0 -}}}}
}
set output_pins {sg13g2_mux2_1 X sg13g2_and2_1 X sg13g2_or2_1 X sg13g2_nand2_1 Y sg13g2_nor2_1 Y sg13g2_inv_1 Y
  sg13g2_sdfrbpq_1 Q sg13g2_buf_4 X sg13g2_buf_8 X}

# elements of a patch: role -> {function {source ...} {form ...}}, a source being {term NAME}, {cut NAME}
# or {element NAME}; a repeat's output is its term inverted, every other role's is its function
proc patch_elements {patch {report 0}} {
  global registers cuts terms forms
  set elements {}
  foreach {role function inputs} $patch { dict set elements $role [list $function $inputs] }
  dict for {name register} $registers { dict set elements $name [list flop [list [lindex $register 1]]] }
  dict for {role element} $elements {
    lassign $element function inputs
    set sources {}
    foreach input $inputs {
      if {[dict exists $cuts $input]} {
        lappend sources [list cut $input]
      } elseif {[dict exists $terms $input]} {
        lappend sources [list term $input]
      } else {
        lappend sources [list element $input]
      }
    }
    set usable {}
    foreach form [dict get $forms $function] {
      set fits 1
      foreach {pin wanted} [lindex $form 1] {
        lassign $wanted index polarity
        lassign [lindex $sources $index] kind name
        if {$kind eq "term"} {
          if {![llength [dict get $terms $name [expr {$polarity eq "+" ? "positive" : "negative"}]]]} { set fits 0 }
        } elseif {$kind eq "element" && [lindex [dict get $elements $name] 0] eq "repeat"} {
          if {$polarity ne "-"} { set fits 0 }
        } elseif {$polarity ne "+"} {
          set fits 0
        }
      }
      if {$fits} { lappend usable $form }
    }
    if {![llength $usable]} { error "eco2_map: no spare form of $function serves $role with the terms that the base carries" }
    dict set elements $role [list $function $sources $usable]
    if {$report} {
      set cells [lmap form $usable { join [lmap name [concat [lindex $form 0] [lrange $form 2 end]] { string range $name 7 end }] + }]
      puts "eco2_map: gate $role = $function [join $inputs {, }], in [join $cells { or }]"
    }
  }
  return $elements
}

# Metal2 shapes of the base's routed nets in 20 um bins. Every unchanged net keeps its wiring, so a spare
# pin that another net's Metal2 covers has no landing for a via, and the router cannot reach it.
source [file join $flow_dir eco2_wiring.tcl]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set metal2_bins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [concat [wire_shapes [$net getWire]] [wire_patches [$net getWire]]] {
    if {[llength $shape] == 5} {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ne $metal2} continue
    } else {
      lassign $shape via x y
      set box ""
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $metal2} { set box $via_box }
      }
      if {$box eq ""} continue
      set outline [$via getBBox]
      set x1 [expr {$x - [$outline xMin] + [$box xMin]}]
      set y1 [expr {$y - [$outline yMin] + [$box yMin]}]
      set x2 [expr {$x - [$outline xMin] + [$box xMax]}]
      set y2 [expr {$y - [$outline yMin] + [$box yMax]}]
    }
    for {set bin_x [expr {$x1 / 20000}]} {$bin_x <= $x2 / 20000} {incr bin_x} {
      for {set bin_y [expr {$y1 / 20000}]} {$bin_y <= $y2 / 20000} {incr bin_y} {
        dict lappend metal2_bins $bin_x,$bin_y [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
}
set metal2_tracks [[$block findTrackGrid $metal2] getGridX]

# a spot on a Metal2 track inside the pin's box where a via landing (0.20 x 0.29 um) keeps 0.21 um from
# every other net's Metal2
proc pin_has_landing {iterm} {
  set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  set box [$iterm getBBox]
  foreach x $::metal2_tracks {
    if {$x - 100 < [$box xMin] - 60 || $x + 100 > [$box xMax] + 60} continue
    for {set y [expr {[$box yMin] + 145}]} {$y <= [$box yMax] - 144} {incr y 60} {
      set clear 1
      set key [expr {$x / 20000}],[expr {$y / 20000}]
      if {[dict exists $::metal2_bins $key]} {
        foreach other [dict get $::metal2_bins $key] {
          lassign $other name x1 y1 x2 y2
          if {$name eq $own} continue
          if {$x1 < $x + 310 && $x2 > $x - 310 && $y1 < $y + 355 && $y2 > $y - 355} {
            set clear 0
            break
          }
        }
      }
      if {$clear} { return 1 }
    }
  }
  return 0
}

# spares that stand as release 2.0 left them (inputs on their group's ties, outputs open) and whose
# signal pins can all be reached; a flop's clock pin counts too, since its clock moves to another leaf
# whose new branch must reach the pin where the old leaf's wiring is taken off (the first routed
# mapping ended with a spacing marker at such a pin)
set spare_pool {}
set blocked_spares 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(i\d+|c\d)_} [$inst getName]]} continue
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set intact 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {![pin_has_landing $iterm]} {
      set intact 0
      incr blocked_spares
      puts "eco2_map: [$inst getName] left out, pin [[$iterm getMTerm] getName] has no clear Metal2 landing"
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set intact 0 }
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set tie [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
    if {$tie eq "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} { set intact 0 }
  }
  if {$intact} { dict lappend spare_pool [[$inst getMaster] getName] $inst }
}
puts "eco2_map: $blocked_spares spares left out for a pin that the base's Metal2 wiring covers"

# registers of u_regs on the core clock, and their reset nets
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set output [driver $net]
    if {$output eq "NULL"} { return "" }
    set inst [$output getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
set core_registers {}
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[clock_port [$inst findITerm CLK]] ne "clk"} continue
  lappend core_registers $inst
  set net [[$inst findITerm RESET_B] getNet]
  set source [driver $net]
  if {$source ne "NULL" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} { dict set reset_nets [$net getName] $net }
}

# Scan chains, from each scan_in port along scan data through buffers and delay cells. The chain that
# holds most of u_regs' core flops takes the new ones.
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return port:[$bterm getName] }
    set output [driver $net]
    if {$output eq "NULL"} { return "" }
    set inst [$output getInst]
    if {[cell_kind [[$inst getMaster] getName]] ne "buffer"} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set followers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set source [scan_source [[$inst findITerm SCD] getNet]]
  if {$source ne ""} { dict lappend followers $source $inst }
}
set chains {}
set chain_of {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set key "port:scan_in\[$chain\]"
  while {[dict exists $followers $key]} {
    set next [dict get $followers $key]
    if {[llength $next] != 1} { error "eco2_map: [llength $next] flops follow $key in scan chain $chain" }
    set inst [lindex $next 0]
    if {[dict exists $chain_of [$inst getName]]} { error "eco2_map: scan chain $chain loops at [$inst getName]" }
    lappend members $inst
    dict set chain_of [$inst getName] $chain
    set key [$inst getName]
  }
  dict set chains $chain $members
}
set counts {}
foreach inst $core_registers {
  if {[dict exists $chain_of [$inst getName]]} { dict incr counts [dict get $chain_of [$inst getName]] }
}
set scan_chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set chain_members [dict get $chains $scan_chain]
puts "eco2_map: u_regs core flops by scan chain: [join [lmap {chain count} $counts { string cat "chain $chain $count" }] {, }];\
  chain $scan_chain, [llength $chain_members] flops, takes the new ones"
set scan_nets {}
foreach inst $chain_members {
  set net [[$inst findITerm SCE] getNet]
  dict set scan_nets [$net getName] $net
}

# leaf nets of the ungated clk branch: from the port through buffers, inverters and delay cells
set clock_leaves {}
set clock_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  set registers_on 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind [[$inst getMaster] getName]] in {buffer inverter}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers_on
    }
  }
  if {$registers_on && [$net getNonDefaultRule] eq "NULL"} { dict set clock_leaves [$net getName] $net }
}
puts "eco2_map: [dict size $clock_leaves] leaf nets of the ungated clk branch, [llength $core_registers] u_regs core flops,\
  [dict size $reset_nets] reset nets among them"

# The release's extraction at each corner. Placement estimates come first, so that the nets that the
# mapping changes can be estimated again one by one.
source $platform/setRC.tcl
source [file join $flow_dir layer_rc.tcl]
estimate_parasitics -placement
foreach corner {slow typ fast} {
  if {![file exists $parasitics/$corner.spef]} { error "eco2_map: no $parasitics/$corner.spef" }
  read_spef -corner $corner $parasitics/$corner.spef
}
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints efov_func.sdc]

# Spare choice. A connection costs its Manhattan length times the drive resistance of its net's
# driver, so that a far load on a weak gate of the base costs more than on a strong one, and more still
# where the slew that this foretells nears the limit. A role connects to existing nets at their nearest
# pin with room under the fanout limit, to the cut pins, and to the other roles that it shares a net
# with; a flop also counts the nearest reset, scan enable and clock leaf nets with room. Each role is
# first set at the weighted mean of the points that it connects to, in turns until the points settle,
# and takes the form and free spares nearest its point, flops first; an annealing search follows. The
# choice runs for each variant of the patch, and the cheapest stands.

set drives {}
proc drive {master pin} {
  if {![dict exists $::drives $master/$pin]} {
    dict set ::drives $master/$pin [get_property [lindex [get_lib_pins */$master/$pin] 0] drive_resistance]
  }
  return [dict get $::drives $master/$pin]
}
set reference_drive [drive sg13g2_buf_1 X]
proc net_drive {net} {
  set output [driver $net]
  if {$output eq "NULL"} { return [drive sg13g2_buf_4 X] }
  return [drive [[[$output getInst] getMaster] getName] [[$output getMTerm] getName]]
}

# the net with room whose nearest pin costs least, {cost net distance x y}
proc nearest_net {nets point {weighted 1}} {
  set best {}
  foreach net $nets {
    if {[room $net] <= 0} continue
    lassign [nearest_pin $net $point] length x y
    set cost [expr {$length * ($weighted ? [net_drive $net] : $::reference_drive)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $length $x $y] }
  }
  return $best
}
proc term_nets {term polarity} {
  return [lmap name [dict get $::terms $term [expr {$polarity eq "+" ? "positive" : "negative"}]] { [ord::get_db_block] findNet $name }]
}

# the output cell of a role in a form
proc output_drive {form} {
  set master [expr {[llength $form] > 2 ? [lindex $form 2] : [lindex $form 0]}]
  return [drive $master [dict get $::output_pins $master]]
}

set tree_taps {}

# what a role in a form at a point connects to, {pin cost length x y slew ...}, with the other roles at
# points {role {x y form}}; slew is that of the existing net as the release has it
set base_slews {}
proc base_slew {net} {
  if {![dict exists $::base_slews [$net getName]]} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [rtl_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    dict set ::base_slews [$net getName] $worst
  }
  return [dict get $::base_slews [$net getName]]
}
proc connections {role form point points} {
  global elements cuts cut_outputs consumers reset_nets scan_nets clock_leaves
  set found {}
  set sources [lindex [dict get $elements $role] 1]
  foreach {pin wanted} [lindex $form 1] {
    lassign $wanted index polarity
    lassign [lindex $sources $index] kind name
    set slew ""
    switch $kind {
      term {
        lassign [nearest_net [term_nets $name $polarity] $point] cost net length x y
        set slew [base_slew $net]
      }
      cut {
        set net [[dict get $cuts $name] getNet]
        lassign [nearest_pin $net $point [list [[dict get $cuts $name] getId]]] length x y
        set cost [expr {$length * [net_drive $net]}]
        set slew [base_slew $net]
      }
      element {
        if {![dict exists $points $name]} continue
        lassign [dict get $points $name] x y other
        set length [distance $point [list $x $y]]
        set cost [expr {$length * [output_drive $other]}]
      }
    }
    lappend found $pin $cost $length $x $y $slew
  }
  set strength [output_drive $form]
  set others {}
  if {[dict exists $consumers $role]} { set others [dict get $consumers $role] }
  foreach other $others {
    if {![dict exists $points $other]} continue
    lassign [dict get $points $other] x y
    set length [distance $point [list $x $y]]
    lappend found output [expr {$length * $strength}] $length $x $y ""
  }
  if {[dict exists $cut_outputs $role]} {
    lassign [center [dict get $cut_outputs $role]] x y
    set length [distance $point [list $x $y]]
    lappend found output [expr {$length * $strength}] $length $x $y ""
  }
  if {[lindex $form 0] eq "sg13g2_sdfrbpq_1"} {
    if {![dict exists $::tree_taps $point]} {
      set taps {}
      foreach {pin nets} [list RESET_B [dict values $reset_nets] SCE [dict values $scan_nets] CLK [dict values $clock_leaves]] {
        lassign [nearest_net $nets $point 0] cost net length x y
        lappend taps $pin $cost $length $x $y ""
      }
      dict set ::tree_taps $point $taps
    }
    lappend found {*}[dict get $::tree_taps $point]
  }
  return $found
}

# A driver's resistance times the wire that a role adds to its net adds up to 0.21 ns of slew for each
# 1,000 kohm um on release 2.0's layers, on top of the net's slew in the release (0.05 ns for a new
# net): the first mapping's placement estimates gave 0.20 to 0.22 ns on its four new nets of 390 to 410
# um from one-drive gates, and 0.93 ns on a nand2_1's net tapped 356 um from its nearest pin. Where the
# prediction passes 0.75 ns, a margin to the 0.9 ns limit, the excess counts ten times, and past
# 0.85 ns a thousand times more, so that a choice over the limit stands only where no other exists.
set slew_slope 0.00021
set slew_target 0.75
set slew_bound 0.85
proc slew_penalty {slew cost} {
  set predicted [expr {$slew + $::slew_slope * $cost / $::units}]
  return [expr {(10 * max(0.0, $predicted - $::slew_target) + 10000 * max(0.0, $predicted - $::slew_bound)) \
    / $::slew_slope * $::units}]
}
proc cost {role form point points} {
  set sum 0.0
  set output 0.0
  foreach {pin cost length x y slew} [connections $role $form $point $points] {
    set sum [expr {$sum + $cost}]
    if {$pin eq "output"} {
      set output [expr {$output + $cost}]
    } elseif {$slew ne ""} {
      set sum [expr {$sum + [slew_penalty $slew $cost]}]
    }
  }
  return [expr {$sum + [slew_penalty 0.05 $output]}]
}

# A gate and its output inverter stand in one group, since a one-drive gate over hundreds of um to its
# inverter breaks the slew limit.
set inverter_reach [expr {60 * $units}]

# the cheapest form and free spares for a role at the current points, {cost form gate inverter}
proc free {spare role} {
  return [expr {![dict exists $::taken [$spare getName]] || [dict get $::taken [$spare getName]] eq $role}]
}
proc best_choice {role points} {
  global elements spare_pool
  set best {}
  foreach form [lindex [dict get $elements $role] 2] {
    foreach spare [dict get $spare_pool [lindex $form 0]] {
      if {![free $spare $role]} continue
      set point [center $spare]
      set cost [cost $role $form $point $points]
      set inverter ""
      if {[llength $form] > 2} {
        foreach candidate [dict get $spare_pool [lindex $form 2]] {
          if {![free $candidate $role]} continue
          set length [distance $point [center $candidate]]
          if {$length > $::inverter_reach} continue
          if {$inverter eq "" || $length < [lindex $inverter 0]} { set inverter [list $length $candidate] }
        }
        if {$inverter eq ""} continue
        set cost [expr {$cost + [lindex $inverter 0] * [drive [lindex $form 0] [dict get $::output_pins [lindex $form 0]]]}]
        set inverter [lindex $inverter 1]
      }
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $form $spare $inverter] }
    }
  }
  if {$best eq ""} { error "eco2_map: no free spares for $role" }
  return $best
}
proc take {role choice} {
  global placement taken
  if {[dict exists $placement $role]} {
    foreach spare [lrange [dict get $placement $role] 1 2] {
      if {$spare ne ""} { dict unset taken [$spare getName] }
    }
  }
  lassign $choice cost form gate inverter
  dict set placement $role [list $form $gate $inverter]
  dict set taken [$gate getName] $role
  if {$inverter ne ""} { dict set taken [$inverter getName] $role }
}
proc spare_points {} {
  return [dict map {role entry} $::placement { list {*}[center [lindex $entry 1]] [lindex $entry 0] }]
}
proc cell_of {role} { return [lindex [dict get $::placement $role] 1] }

# Annealing: a role moves to another form and free spares within 600 um, or swaps with a role whose
# cells are of the same masters, and the move stays if it lowers the total or, less and less often as
# the rounds go on, raises it; the seed is fixed, so the choice repeats. Moves that only lower the
# total follow until none is left.
proc total_cost {} {
  set here [spare_points]
  set sum 0.0
  dict for {role entry} $::placement {
    set sum [expr {$sum + [cost $role [lindex $entry 0] [center [lindex $entry 1]] $here]}]
  }
  return $sum
}
proc masters {entry} {
  lassign $entry form gate inverter
  return [list [lindex $form 0] [lrange $form 2 end]]
}

# Variants of the patch. A term that the base carries only on nets whose drivers are weaker than a
# one-drive buffer comes to its role either straight from such a net or through a copy or, where the base
# carries it inverted, a repeat; every set of these is a variant, and the choice runs for each.
set weak_terms {}
dict for {term nets} $terms {
  set strong 0
  foreach name [concat {*}[dict values $nets]] {
    if {[net_drive [$block findNet $name]] <= 1.1 * $reference_drive} { set strong 1 }
  }
  if {!$strong} { lappend weak_terms $term }
}
set variants [list $patch]
foreach term $weak_terms {
  set ways [list {} copy]
  if {[llength [dict get $terms $term negative]]} { lappend ways repeat }
  set grown {}
  foreach variant $variants {
    foreach way $ways {
      if {$way eq ""} { lappend grown $variant; continue }
      set role ${way}_$term
      set changed {}
      foreach {name function inputs} $variant {
        lappend changed $name $function [lmap input $inputs { expr {$input eq $term ? $role : $input} }]
      }
      lappend grown [concat $changed [list $role $way [list $term]]]
    }
  }
  set variants $grown
}
puts "eco2_map: terms carried by weak drivers alone: [join $weak_terms {, }]; [llength $variants] variants of the patch"

set best_variant {}
set variant_index 0
foreach variant $variants {
  set elements [patch_elements $variant]
  set consumers {}
  dict for {role element} $elements {
    foreach source [lindex $element 1] {
      if {[lindex $source 0] eq "element"} { dict lappend consumers [lindex $source 1] $role }
    }
  }
  # points: start at the mean of the cut pins, then each role at the weighted mean of what it connects to
  set start {0 0}
  foreach iterm [dict values $cuts] {
    lassign [center $iterm] x y
    set start [list [expr {[lindex $start 0] + $x / [dict size $cuts]}] [expr {[lindex $start 1] + $y / [dict size $cuts]}]]
  }
  set points {}
  dict for {role element} $elements { dict set points $role [list {*}$start [lindex $element 2 0]] }
  for {set step 0} {$step < 50} {incr step} {
    set shift 0
    dict for {role entry} $points {
      lassign $entry x0 y0 form
      set xs 0.0
      set ys 0.0
      set weights 0.0
      foreach {pin cost length x y slew} [connections $role $form [list $x0 $y0] $points] {
        set weight [expr {$length > 0 ? $cost / $length : 1.0}]
        set xs [expr {$xs + $weight * $x}]
        set ys [expr {$ys + $weight * $y}]
        set weights [expr {$weights + $weight}]
      }
      set moved [list [expr {round($xs / $weights)}] [expr {round($ys / $weights)}]]
      set shift [expr {max($shift, [distance [list $x0 $y0] $moved])}]
      dict set points $role [list {*}$moved $form]
    }
    if {$shift < $units} break
  }

  set placement {}
  set taken {}
  set order [concat [dict keys $registers] [lmap role [dict keys $elements] { if {[dict exists $registers $role]} continue; set role }]]
  foreach role $order {
    set ideal [dict get $points $role]
    set best {}
    foreach form [lindex [dict get $elements $role] 2] {
      foreach spare [dict get $spare_pool [lindex $form 0]] {
        if {![free $spare $role]} continue
        set length [distance [lrange $ideal 0 1] [center $spare]]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $form $spare] }
      }
    }
    set mixed [dict merge $points [spare_points]]
    take $role [best_choice $role [dict replace $mixed $role [list {*}[center [lindex $best 2]] [lindex $best 1]]]]
  }

  expr {srand(20)}
  set reach [expr {600 * $units}]
  set current [total_cost]
  set temperature [expr {0.02 * $current}]
  for {set step 0} {$step < 4000} {incr step} {
    set role [lindex $order [expr {int(rand() * [llength $order])}]]
    set entry [dict get $placement $role]
    set choices [lindex [dict get $elements $role] 2]
    set form [lindex $choices [expr {int(rand() * [llength $choices])}]]
    set pool {}
    foreach spare [dict get $spare_pool [lindex $form 0]] {
      if {[distance [center $spare] [center [lindex $entry 1]]] <= $reach} { lappend pool $spare }
    }
    set spare [lindex $pool [expr {int(rand() * [llength $pool])}]]
    if {$spare eq "" || $spare eq [lindex $entry 1]} continue
    set saved [list $placement $taken]
    set other [expr {[dict exists $taken [$spare getName]] ? [dict get $taken [$spare getName]] : ""}]
    if {$other ne ""} {
      set other_entry [dict get $placement $other]
      if {[masters $other_entry] ne [masters [list $form $spare {}]] || [masters $entry] ne [masters $other_entry]} continue
      take $role [list 0 $form [lindex $other_entry 1] [lindex $other_entry 2]]
      take $other [list 0 [lindex $other_entry 0] [lindex $entry 1] [lindex $entry 2]]
      dict set taken [[lindex $other_entry 1] getName] $role
      if {[lindex $other_entry 2] ne ""} { dict set taken [[lindex $other_entry 2] getName] $role }
    } else {
      set inverter ""
      if {[llength $form] > 2} {
        foreach candidate [dict get $spare_pool [lindex $form 2]] {
          if {![free $candidate $role]} continue
          set length [distance [center $spare] [center $candidate]]
          if {$length > $inverter_reach} continue
          if {$inverter eq "" || $length < [lindex $inverter 0]} { set inverter [list $length $candidate] }
        }
        if {$inverter eq ""} continue
        set inverter [lindex $inverter 1]
      }
      take $role [list 0 $form $spare $inverter]
    }
    set next [total_cost]
    if {$next <= $current || rand() < exp(($current - $next) / $temperature)} {
      set current $next
    } else {
      lassign $saved placement taken
    }
    set temperature [expr {$temperature * 0.999}]
  }
  for {set round 0} {$round < 10} {incr round} {
    set moved 0
    foreach role $order {
      set here [spare_points]
      lassign [dict get $placement $role] form gate inverter
      set now [cost $role $form [center $gate] $here]
      set choice [best_choice $role $here]
      if {[lindex $choice 0] < $now - 1e-6} {
        take $role $choice
        incr moved
      }
    }
    if {!$moved} break
  }
  set variant_cost [total_cost]
  set extra [lmap {role function inputs} $variant { if {$function ni {copy repeat}} continue; set role }]
  puts [format "eco2_map: variant %d (%s): cost %.0f kohm um" $variant_index \
    [expr {[llength $extra] ? [join $extra {, }] : "no copies"}] [expr {$variant_cost / $units}]]
  if {$best_variant eq "" || $variant_cost < [lindex $best_variant 0] - 1e-6} {
    set best_variant [list $variant_cost $variant_index $variant $elements $consumers $placement $taken]
  }
  incr variant_index
}
lassign $best_variant variant_cost variant_index patch elements consumers placement taken
patch_elements $patch 1
puts "eco2_map: variant $variant_index stands"
puts [format "eco2_map: spare choice cost %.0f kohm um" [expr {[total_cost] / $units}]]
set here [spare_points]
dict for {role entry} $placement {
  lassign $entry form gate inverter
  lassign [center $gate] x y
  set found [connections $role $form [list $x $y] $here]
  set cells [expr {$inverter eq "" ? [$gate getName] : "[$gate getName] and [$inverter getName]"}]
  set length 0
  foreach {pin cost part px py slew} $found { incr length $part }
  puts [format "eco2_map: spare %s for %s (%s) at (%.1f, %.1f), %.1f um to its pins: %s" $cells $role \
    [join [lmap name [concat [lindex $form 0] [lrange $form 2 end]] { string range $name 7 end }] +] [microns $x] [microns $y] \
    [microns $length] [join [lmap {pin cost part px py slew} $found {
      format "%s %.1f%s" $pin [microns $part] [expr {$slew eq "" ? "" : [format " (%.2f ns)" [expr {$slew + $slew_slope * $cost / $units}]]}]
    }] {, }]]
}

# reset and scan enable: the nearest net with room among those of u_regs' core flops and of the chain
set flop_nets {}
foreach name [dict keys $registers] {
  set point [center [cell_of $name]]
  foreach {pin nets} [list RESET_B [dict values $reset_nets] SCE [dict values $scan_nets]] {
    lassign [nearest_net $nets $point 0] cost net length
    if {$net eq ""} { error "eco2_map: no $pin net with room for $name" }
    dict set flop_nets $name $pin $net
    dict incr added_loads [$net getName]
    puts [format "eco2_map: %s (%s) %s on %s, %.1f um" [[cell_of $name] getName] [lindex [dict get $registers $name] 0] $pin \
      [$net getName] [microns $length]]
  }
}

# Scan: both new flops go in between two flops of the chain, where they add the least wire. The first
# takes the scan data that the later flop had, the second's output feeds that flop.
set link {}
for {set index 1} {$index < [llength $chain_members]} {incr index} {
  set follower [lindex $chain_members $index]
  set scan_pin [$follower findITerm SCD]
  foreach pair {{status enable} {enable status}} {
    lassign $pair first second
    set first_point [center [cell_of $first]]
    set second_point [center [cell_of $second]]
    set cost [expr {[lindex [nearest_pin [$scan_pin getNet] $first_point [list [$scan_pin getId]]] 0] \
      + [distance $first_point $second_point] + [distance $second_point [center $scan_pin]]}]
    if {$link eq "" || $cost < [lindex $link 0]} { set link [list $cost $first $second $follower $index] }
  }
}
lassign $link cost first second follower index
set leader [lindex $chain_members [expr {$index - 1}]]
puts [format "eco2_map: scan chain %d: %s then %s between %s and %s, %.1f um of scan wire; the chain grows from %d to %d flops" \
  $scan_chain [lindex [dict get $registers $first] 0] [lindex [dict get $registers $second] 0] [$leader getName] \
  [$follower getName] [microns $cost] [llength $chain_members] [expr {[llength $chain_members] + 2}]]

# clock arrival at a pin, late, for each corner
proc arrivals {pin} {
  set found {}
  foreach corner {slow typ fast} {
    sta::redirect_string_begin
    sta::report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco2_map: no clk arrival at $pin ($corner): $text"
    }
    dict set found $corner $late
  }
  return $found
}

# the window in which a new sink keeps the skew limit less a margin, from every clk register at each corner
set skew_limit 0.6
set skew_margin 0.03
set wire_delay 0.0002
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict for {corner late} [arrivals [get_full_name $pin]] { dict lappend register_arrivals $corner $late }
}
set window {}
foreach corner {slow typ fast} {
  set earliest [tcl::mathfunc::min {*}[dict get $register_arrivals $corner]]
  set latest [tcl::mathfunc::max {*}[dict get $register_arrivals $corner]]
  dict set window $corner [list [expr {$latest - $skew_limit + $skew_margin}] [expr {$earliest + $skew_limit - $skew_margin}]]
  puts [format "eco2_map: clk registers clocked from %.3f to %.3f ns at %s, a new sink within %.3f to %.3f ns" $earliest $latest \
    $corner {*}[dict get $window $corner]]
}

# Clock: each new flop takes, among the leaf nets with room within 150 um, the one whose arrival at every
# corner stays inside the window and lies nearest that of its neighbours in the chain, since the scan
# path between them is short and its hold margin small. A leaf's arrival is its latest sink's, plus the
# new wire at 0.2 ns a millimetre.
set clock_reach [expr {150 * $units}]
proc register_arrival {inst} { return [arrivals [get_full_name [get_pins [$inst getName]/CLK]]] }
set reference {}
foreach corner {slow typ fast} {
  dict set reference $corner [expr {([dict get [register_arrival $leader] $corner] + [dict get [register_arrival $follower] $corner]) / 2}]
}
puts [format "eco2_map: chain neighbours %s and %s clocked at %s" [$leader getName] [$follower getName] \
  [join [lmap {corner value} $reference { format "%.3f ns %s" $value $corner }] {, }]]
set leaf_arrivals {}
foreach name [list $first $second] {
  set flop [cell_of $name]
  set point [center $flop]
  set current [[$flop findITerm CLK] getNet]
  set best {}
  dict for {leaf_name leaf} $clock_leaves {
    set here [expr {[$leaf getId] == [$current getId]}]
    if {!$here && [room $leaf] <= 0} continue
    set reach [lindex [nearest_pin $leaf $point [list [[$flop findITerm CLK] getId]]] 0]
    if {$reach > $clock_reach} continue
    if {![dict exists $leaf_arrivals $leaf_name]} {
      set latest {}
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] || [$iterm getInst] eq $flop} continue
        dict for {corner late} [register_arrival [$iterm getInst]] {
          if {![dict exists $latest $corner] || $late > [dict get $latest $corner]} { dict set latest $corner $late }
        }
      }
      dict set leaf_arrivals $leaf_name $latest
    }
    set inside 1
    set score 0.0
    set estimates {}
    dict for {corner late} [dict get $leaf_arrivals $leaf_name] {
      set estimate [expr {$late + $wire_delay * [microns $reach]}]
      lappend estimates [format "%.3f" $estimate]
      lassign [dict get $window $corner] low high
      if {$estimate < $low || $estimate > $high} { set inside 0 }
      set score [expr {max($score, abs($estimate - [dict get $reference $corner]))}]
    }
    puts [format "eco2_map: clock leaf candidate for %s: %s, %d loads, %.1f um, arrival %s ns (slow typ fast)%s%s" \
      [lindex [dict get $registers $name] 0] $leaf_name [llength [loads $leaf]] [microns $reach] [join $estimates " "] \
      [expr {$inside ? "" : ", outside the window"}] [expr {$here ? ", where the spare is now" : ""}]]
    if {$inside && ($best eq "" || $score < [lindex $best 0])} { set best [list $score $leaf $estimates $reach] }
  }
  if {$best eq ""} { error "eco2_map: no leaf of the ungated clk branch keeps the skew margin for $name" }
  lassign $best score leaf estimates reach
  dict set flop_nets $name CLK $leaf
  if {[$leaf getId] != [$current getId]} { dict incr added_loads [$leaf getName] }
  puts [format "eco2_map: clock leaf %s for %s at %.1f um, arrival %s ns (slow typ fast), %.3f ns from the chain neighbours" \
    [$leaf getName] [lindex [dict get $registers $name] 0] [microns $reach] [join $estimates " "] $score]
}
set added_loads {}

# every cell's master and place, and every spare's connections, before the change
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
  }
  return $pins
}
set places_before [cell_places]
set spares_before {}
foreach inst [concat {*}[dict values $spare_pool]] { dict set spares_before [$inst getName] [pin_nets $inst] }
set cut_nets [dict map {name iterm} $cuts { $iterm getNet }]
set scan_data [[$follower findITerm SCD] getNet]

# Moves a pin to a net. The dont_touch marks of the cell and of both nets are cleared for the move and
# set back afterwards, since release 2.0 keeps its spare gates, ties, tie nets and clock nets so.
set changed_nets {}
set lost_pins {}
set cleared {}
set connected {}
proc reconnect {iterm net} {
  global changed_nets cleared
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getId] == [$net getId]} return
  set objects [list [$iterm getInst] $net]
  if {$old ne "NULL"} { lappend objects $old }
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    if {[$object isDoNotTouch]} {
      dict set cleared [$object getName] 1
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed_nets [$old getName] $old
    dict set ::lost_pins [$old getName] 1
  }
  $iterm connect $net
  dict set ::connected [$iterm getId] 1
  dict set changed_nets [$net getName] $net
  foreach object $objects flag $kept { $object setDoNotTouch $flag }
}

# new nets: each role's output, and the gate's output ahead of a form's inverter
set outputs {}
set used {}
dict for {role entry} $placement {
  lassign $entry form gate inverter
  set name eco2_$role
  if {[dict exists $registers $role]} {
    set rtl [lindex [dict get $registers $role] 0]
    set name eco2_[string map {. _ [ _ ] {}} [string range $rtl [string first . $rtl]+1 end]]
  }
  foreach candidate [list $name ${name}_n] {
    if {[$block findNet $candidate] ne "NULL"} { error "eco2_map: net $candidate exists in the base" }
  }
  set net [odb::dbNet_create $block $name]
  dict set outputs $role $net
  set master [lindex $form 0]
  if {[dict exists $registers $role]} {
    dict set used [$gate getName] "register [lindex [dict get $registers $role] 0]"
  } elseif {[cell_kind $master] in {buffer inverter}} {
    dict set used [$gate getName] repeater
  } else {
    dict set used [$gate getName] logic
  }
  if {$inverter eq ""} {
    reconnect [$gate findITerm [dict get $output_pins $master]] $net
  } else {
    set inner [odb::dbNet_create $block ${name}_n]
    reconnect [$gate findITerm [dict get $output_pins $master]] $inner
    reconnect [$inverter findITerm A] $inner
    reconnect [$inverter findITerm Y] $net
    dict set used [$inverter getName] logic
  }
}

# inputs of the chosen gates
dict for {role entry} $placement {
  lassign $entry form gate inverter
  set sources [lindex [dict get $elements $role] 1]
  foreach {pin wanted} [lindex $form 1] {
    lassign $wanted index polarity
    lassign [lindex $sources $index] kind name
    switch $kind {
      term {
        lassign [nearest_net [term_nets $name $polarity] [center $gate]] cost net
        if {$net eq ""} { error "eco2_map: no net of $name with room for $role" }
      }
      cut { set net [dict get $cut_nets $name] }
      element { set net [dict get $outputs $name] }
    }
    reconnect [$gate findITerm $pin] $net
  }
}

# the cut pins take the new terms
dict for {role iterm} $cut_outputs { reconnect $iterm [dict get $outputs $role] }

# the new registers' reset, scan enable, clock and scan chain
dict for {name pins} $flop_nets {
  set flop [cell_of $name]
  dict for {pin net} $pins { reconnect [$flop findITerm $pin] $net }
}
reconnect [[cell_of $first] findITerm SCD] $scan_data
reconnect [[cell_of $second] findITerm SCD] [dict get $outputs $first]
reconnect [$follower findITerm SCD] [dict get $outputs $second]

# Timing of the change: every changed net is estimated again from placement, over the release's
# extraction of the rest, at every corner in the func mode's constraints.
proc estimate {net} { est::estimate_parasitic_net [get_nets [rtl_name [$net getName]]] }
proc worst_slew {net} {
  set worst {0 ""}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_name [rtl_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > [lindex $worst 0]} { set worst [list $slew $pin_name] }
  }
  return $worst
}
dict for {name net} $changed_nets { estimate $net }
set slew_limit 0.9
set clock_slew_limit 0.4

# Repeaters. A changed data net whose worst slew is over 85% of the limit hands the loads that the
# mapping gave it, if over 50 um from its driver, to a free spare buffer within 150 um of the net's pin
# nearest those loads, where their branch leaves the net. The margin covers the routed net's
# difference from the estimate.
set repeat_limit [expr {0.85 * $slew_limit}]
set repeat_reach [expr {150 * $units}]
set repeat_count 0
set unrepeated {}
for {set round 0} {$round < 3} {incr round} {
  set over {}
  foreach name [lsort [dict keys $changed_nets]] {
    set net [dict get $changed_nets $name]
    set output [driver $net]
    if {[dict exists $clock_nets $name] || $output eq "NULL"} continue
    if {[string match sg13g2_tie* [[[$output getInst] getMaster] getName]] || [dict exists $used [[$output getInst] getName]]
        && [dict get $used [[$output getInst] getName]] eq "repeater"} continue
    if {[lindex [worst_slew $net] 0] > $repeat_limit} { lappend over $net }
  }
  if {![llength $over]} break
  foreach net $over {
    set output [driver $net]
    set point [center $output]
    set far {}
    foreach iterm [loads $net] {
      if {[dict exists $connected [$iterm getId]] && [distance $point [center $iterm]] > 50 * $units} { lappend far $iterm }
    }
    set branch $point
    if {[llength $far]} {
      set xs 0
      set ys 0
      foreach iterm $far {
        lassign [center $iterm] x y
        incr xs $x
        incr ys $y
      }
      set middle [list [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]]
      lassign [nearest_pin $net $middle [lmap iterm $far { $iterm getId }]] length x y
      set branch [list $x $y]
    }
    set buffer {}
    foreach master {sg13g2_buf_4 sg13g2_buf_8} {
      foreach spare [dict get $spare_pool $master] {
        if {[dict exists $taken [$spare getName]]} continue
        set length [distance $branch [center $spare]]
        if {$length <= $repeat_reach && ($buffer eq "" || $length < [lindex $buffer 0])} { set buffer [list $length $spare] }
      }
    }
    if {![llength $far] || $buffer eq ""} {
      if {[dict exists $unrepeated [$net getName]]} continue
      dict set unrepeated [$net getName] 1
      puts "eco2_map: [$net getName] over [format %.2f $repeat_limit] ns slew, no repeater: [llength $far] far loads of the mapping,\
        [expr {$buffer eq "" ? "no free spare buffer within 150 um of their branch" : "a buffer"}]"
      continue
    }
    lassign $buffer length spare
    set repeated [odb::dbNet_create $block eco2_repeat_$repeat_count]
    incr repeat_count
    reconnect [$spare findITerm X] $repeated
    foreach iterm $far { reconnect $iterm $repeated }
    reconnect [$spare findITerm A] $net
    dict set used [$spare getName] repeater
    dict set taken [$spare getName] repeater
    estimate $net
    estimate $repeated
    puts [format "eco2_map: repeater %s (%s) on %s, %.1f um from the branch, takes %d loads onto %s" [$spare getName] \
      [[$spare getMaster] getName] [$net getName] [microns $length] [llength $far] [$repeated getName]]
  }
}

puts "eco2_map: dont_touch cleared and set back on [dict size $cleared] cells and nets: [join [lsort [dict keys $cleared]] {, }]"

# checks: cells as they were, unused spares as they were, used spares off their ties, nets within the fanout limit
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} { error "eco2_map: the cell count changed" }
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    error "eco2_map: cell $name changed its master or place"
  }
}
dict for {name pins} $spares_before {
  if {[dict exists $used $name]} continue
  if {[pin_nets [$block findInst $name]] ne $pins} { error "eco2_map: unused spare $name was reconnected" }
}
foreach name [dict keys $used] {
  set spare [$block findInst $name]
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [driver [$iterm getNet]]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      error "eco2_map: [$spare getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
dict for {name net} $changed_nets {
  if {[llength [loads $net]] > $fanout_limit} { error "eco2_map: $name has [llength [loads $net]] loads, over $fanout_limit" }
  if {[$net getNonDefaultRule] ne "NULL"} { error "eco2_map: clock trunk $name would be rerouted" }
}

set timing_misses {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  set worst [worst_slew $net]
  set limit [expr {[dict exists $clock_nets $name] ? $clock_slew_limit : $slew_limit}]
  puts [format "eco2_map: net %s, %d loads, worst slew %.3f ns at %s" $name [llength [loads $net]] {*}$worst]
  if {[lindex $worst 0] > $limit} { lappend timing_misses [format "slew %.3f ns on %s" [lindex $worst 0] $name] }
}
set endpoints [list [rtl_name [$irq_flop getName]]/D [rtl_name [[$read_pin getInst] getName]]/[[$read_pin getMTerm] getName] \
  [rtl_name [$read_flop getName]]/D]
foreach name [dict keys $registers] { lappend endpoints [[cell_of $name] getName]/D }
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco2_map: %s slack %.3f ns setup, %.3f ns hold (worst corner)" $endpoint $setup $hold]
  if {$setup < 0 || $hold < 0} { lappend timing_misses [format "%s at %.3f ns setup, %.3f ns hold" $endpoint $setup $hold] }
}

# the new sinks and every sink of their leaves, timed again
set timed_leaves {}
foreach name [list $first $second] {
  set leaf [[[cell_of $name] findITerm CLK] getNet]
  if {[dict exists $timed_leaves [$leaf getName]]} continue
  dict set timed_leaves [$leaf getName] 1
  foreach iterm [$leaf getITerms] {
    # the tree's dummy loads have no clock pin
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set after [register_arrival [$iterm getInst]]
    set text [join [lmap {corner late} $after { format %.3f $late }] " "]
    puts "eco2_map: clock [$leaf getName] sink [[$iterm getInst] getName], arrival $text ns (slow typ fast)"
    dict for {corner late} $after {
      lassign [dict get $window $corner] low high
      if {$late < $low - $skew_margin || $late > $high + $skew_margin} {
        lappend timing_misses [format "%s clocked at %.3f ns at %s, outside %.3f to %.3f ns" [[$iterm getInst] getName] $late $corner \
          [expr {$low - $skew_margin}] [expr {$high + $skew_margin}]]
      }
    }
  }
}
if {[llength $timing_misses]} { error "eco2_map: [join $timing_misses {; }]" }

# outputs: a changed net that lost a pin loses its wiring, to be routed again; one that only gained
# loads keeps it, and the route stage joins a branch to it (eco2_taps.tcl)
set unwired 0
set kept 0
dict for {name net} $changed_nets {
  if {[$net getWire] eq "NULL"} continue
  if {[dict exists $lost_pins $name]} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  } else {
    incr kept
  }
}
puts "eco2_map: wiring taken off $unwired of the [dict size $changed_nets] changed nets and kept on $kept that only gained\
  loads, the others are new or were unrouted"
write_db $out/mapped.odb
write_verilog $out/mapped.v
set stream [open $out/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream

set stream [open $out/used_spares.csv w]
puts $stream "# written by flow/eco2_map.tcl from $base/final.odb"
puts $stream "name,cell,role,pins"
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  set pins [lmap {pin net} [pin_nets $inst] { string cat $pin = $net }]
  puts $stream [join [list $name [[$inst getMaster] getName] [dict get $used $name] [join $pins " "]] ,]
}
close $stream
puts "eco2_map: [dict size $used] spares used, [dict size $changed_nets] nets changed"
