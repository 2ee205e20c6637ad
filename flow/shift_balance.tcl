# shift: both trees hang on scan_clk. The baseband registers take it straight through the baseband
# clock selector, the core registers through the scan clock gate, the or and the larger tree, so the
# baseband registers were clocked about 160 ps earlier (210.9 ps slow on the fourth placement's routed
# database) and the synchronizers between the trees and smp_data missed hold in shift.
# balance_shift_trees puts a delay chain on the scan input of the baseband selector until the baseband
# mean arrival is within 90 ps of the core mean, late and early. The placement estimate puts the core
# tree about 77 ps later against the chain than extraction does: a chain stopped within 20 ps left the
# baseband registers 67 ps after the core mean at sign-off (shift hold -34.5 ps into 13 synchronizers,
# make signoff on 524a231), so the chain stops that much earlier.
# The arrivals are read with scan_clk alone, test_mode and scan_en left free, because OpenSTA passes
# no rising edge through a clock gate whose ENA or SE is held at 1; shift hold itself is judged by
# sign-off. The caller loads the constraints again afterwards.
# parasitics: a command that sets the parasitics after each edit (placement estimate or extracted)
proc balance_shift_trees {parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  sta::clear_sta
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_case_analysis 0 [get_pins u_clock_mux.u_gate_wide/GCLK]
  set_case_analysis 0 [get_pins u_clock_mux.u_gate_narrow/GCLK]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]
  eval $parasitics

  set core_sinks {}
  set baseband_sinks {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    switch [clock_root $clock] {
      u_clock_mux.u_or { lappend core_sinks [get_pins "[$inst getName]/CLK"] }
      u_bb_clock.u_mux { lappend baseband_sinks [get_pins "[$inst getName]/CLK"] }
    }
  }
  utl::report "shift: [llength $core_sinks] core and [llength $baseband_sinks] baseband registers on scan_clk"
  if {[llength $core_sinks] == 0 || [llength $baseband_sinks] == 0} {
    utl::error FLW 24 "shift: no registers found on one of the trees"
  }

  set selector [$block findInst u_bb_clock.u_mux]
  set scan_input ""
  foreach iterm [$selector getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match "*scan_clk*" [$net getName]]} {
      set scan_input $iterm
    }
  }
  if {$scan_input eq ""} {
    utl::error FLW 20 "shift: no scan_clk input on u_bb_clock.u_mux"
  }
  set scan_term [[$scan_input getMTerm] getName]
  set scan_pin [get_pins "u_bb_clock.u_mux/$scan_term"]
  # the selector's other inputs carry default arrivals from unclocked ports: held, they leave scan_clk alone
  foreach iterm [$selector getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $term ne $scan_term} {
      set_case_analysis [expr {[string index $term 0] eq [string index $scan_term 0]}] [get_pins u_bb_clock.u_mux/$term]
    }
  }
  lassign [$selector getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set stages 0
  set last_gap ""
  while 1 {
    # the arrival properties are not kept up to date after an edit: a full search first
    sta::arrivals_invalid
    sta::find_timing_cmd 1
    set late_gap [expr {[mean_arrival $core_sinks arrival_max_rise] - [mean_arrival $baseband_sinks arrival_max_rise]}]
    set early_gap [expr {[mean_arrival $core_sinks arrival_min_rise] - [mean_arrival $baseband_sinks arrival_min_rise]}]
    utl::report [format "shift: %d delay stages, baseband %.1f ps (late) and %.1f ps (early) before core" $stages $late_gap $early_gap]
    if {$last_gap ne "" && ($late_gap > [lindex $last_gap 0] - 1 || $early_gap > [lindex $last_gap 1] - 1)} {
      utl::error FLW 23 "shift: a delay stage did not move the baseband arrivals"
    }
    if {$late_gap < 90 || $early_gap < 90 || $stages == 24} {
      break
    }
    set last_gap [list $late_gap $early_gap]
    incr stages
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $scan_pin] -location $location \
      -buffer_name scan_delay -net_name scan_delay
    eval $parasitics
  }
  sta::clear_sta
  return $stages
}

proc mean_arrival {sinks property} {
  set total 0.0
  set count 0
  foreach pin $sinks {
    set arrival [get_property $pin $property]
    if {abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count < [llength $sinks] * 0.9} {
    utl::error FLW 22 "shift: only $count of [llength $sinks] registers reached by scan_clk"
  }
  return [expr {$total / $count}]
}
