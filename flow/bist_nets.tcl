# the self-test's nets, one a line: every net on a macro's self-test pins, ties and clocks aside, and
# every net of the channel stages and the controller back to their registers
read_db $::env(NETS_DB)
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$master isBlock]} {
      if {[string match A_BIST_* [[$iterm getMTerm] getName]] && ![string match A_BIST_CLK [[$iterm getMTerm] getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { dict set found [$net getName] 1 }
      }
    } elseif {[regexp {u_mbist_channel|^u_mbist\.} $name] && [$master findMTerm GCLK] eq "NULL" && ![$iterm isClocked]} {
      dict set found [$net getName] 1
    }
  }
}
set file [open $::env(NETS_OUT) w]
puts $file [join [lsort [dict keys $found]] \n]
close $file
puts "bist_nets: [dict size $found] nets"
