# The tap stage's own stops, each on a bad input, in a session read from a mapped scratch DEF
# (TAPS_DEF, written by the ECO 2 route stage). Run from the top of the checkout:
#   FLOW_THREADS=2 FLOW_OUT=<folder> TAPS_DEF=<folder>/route/mapped.def openroad -exit -no_init tests/eco2/taps_bad_input.tcl
# Each case must stop with its message; the script fails unless both do.
source flow/setup.tcl
source flow/eco2_wiring.tcl
source flow/eco2_taps.tcl
foreach lef $lefs { read_lef $lef }
read_def $::env(TAPS_DEF)
set block [ord::get_db_block]
set failed 0

# 1. a net that keeps its wiring but gained no pin: any routed net of the base, every pin on its wire
set net ""
foreach candidate [$block getNets] {
  if {[$candidate isSpecial] || [$candidate getWire] eq "NULL" || [llength [$candidate getITerms]] < 2} continue
  set net $candidate
  break
}
if {[catch {tap_prepare [dict create [$net getName] $net]} message]} {
  puts "taps_bad_input: case 1 stopped: $message"
  if {![string match "*gained no pin*" $message]} { set failed 1 }
} else {
  puts "taps_bad_input: FAIL case 1 ([$net getName], no new pin) did not stop"
  set failed 1
}

# 2. a tapped net whose segments give no spot: its only segment lies on Metal1, where no tap is made
set branch [odb::dbNet_create $block taps_bad_input_branch]
set load ""
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} { set load $iterm; break }
}
set entry [list $branch {} [list $load] [list {Metal1 0 0 2000 200}] {}]
if {[catch {tap_places [dict create [$net getName] $entry]} message]} {
  puts "taps_bad_input: case 2 stopped: $message"
  if {![string match "*no clear spot*" $message]} { set failed 1 }
} else {
  puts "taps_bad_input: FAIL case 2 (no segment on Metal2 to Metal4) did not stop"
  set failed 1
}
if {$failed} { error "taps_bad_input: FAIL" }
puts "taps_bad_input: PASS both cases stopped with their messages"
