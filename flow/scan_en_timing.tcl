# scan_en into the scan enables, which no sign-off mode times (shift.sdc holds it at 1, wide.sdc and
# narrow.sdc at 0). With the flow's constraints, where scan_en is free and budgeted 2000 ps of the
# 5000 ps scan_clk period against the core registers' mean arrival (core_scan), this reads at one
# corner the worst setup slack and the latest arrival at the scan enable pins, and counts in odb the
# buffer stages between the port and each pin.
#   ODB, TIMING_CORNER (slow, typical or fast), SPEF (empty: placement estimate), SCAN_EN_WORK
source flow/timing_session.tcl
set corner [timing_load $::env(TIMING_CORNER) $::env(ODB) $::env(SCAN_EN_WORK)]
set parasitics [timing_parasitics $::env(SPEF)]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  utl::error FLW 40 "scan_en: no port"
}
set port_net [$port getNet]

set pins 0
set deepest 0
set worst ""
set latest ""
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  # buffer stages back to the port; anything else on the way is an error, since scan_en feeds only buffers
  set stages 0
  set net [$enable getNet]
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 41 "scan_en: [$net getName] in front of [$inst getName] has no driver and is not the port's net"
    }
    set stage [$driver getInst]
    set inputs [lmap iterm [$stage getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      utl::error FLW 42 "scan_en: [$stage getName] ([[$stage getMaster] getName]) between the port and [$inst getName] is not a buffer"
    }
    incr stages
    set net [[lindex $inputs 0] getNet]
  }
  incr pins
  set deepest [expr {max($deepest, $stages)}]
  set pin [get_pins "[$inst getName]/SE"]
  set slack [get_property $pin slack_max]
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if {abs($slack) > 1e6} {
    utl::error FLW 43 "scan_en: [$inst getName]/SE is not timed"
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}
if {$pins == 0} {
  utl::error FLW 44 "scan_en: no scan enable pins"
}
utl::report [format "scan_en: %d scan enable pins at %s with %s, up to %d buffer stages from the port, latest arrival %.1f ps, worst setup slack %.1f ps" \
  $pins $corner $parasitics $deepest $latest $worst]
