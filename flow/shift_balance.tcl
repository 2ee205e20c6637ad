# shift: both trees hang on scan_clk. The baseband registers take it straight through the baseband
# clock selector, the core registers through the scan clock gate, the or and the larger tree, so the
# baseband registers were clocked about 160 ps earlier (210.9 ps slow on the fourth placement's routed
# database) and the synchronizers between the trees and smp_data missed hold in shift.
# balance_shift_trees puts a delay chain on the scan input of the baseband selector until the mean of
# the late and early gaps between the baseband and core mean arrivals is as near zero as one stage
# allows. On the placement estimate the late gap reads high and the early gap low: with two stages it
# read 136.1 and 81.4 ps where extraction gives 121.4 and 107.1 ps (ECO database of the run on
# 40a1501, 4_1_cts.log against read_spef), so their mean (108.8 against 114.3 ps) is the figure the
# estimate gets nearly right. The chain that stopped once either gap fell below 90 ps left the
# baseband registers 121 ps ahead of the core mean, which gave 153.8 ps of register skew over both
# trees in shift and -64.8 ps of hold into the synchronizers from the baseband tree.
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
  # a BUFx4 stage with its short wire, about 28 ps, until one has been measured
  set step 28.0
  while 1 {
    # the arrival properties are not kept up to date after an edit: a full search first
    sta::arrivals_invalid
    sta::find_timing_cmd 1
    set late_gap [expr {[mean_arrival $core_sinks arrival_max_rise] - [mean_arrival $baseband_sinks arrival_max_rise]}]
    set early_gap [expr {[mean_arrival $core_sinks arrival_min_rise] - [mean_arrival $baseband_sinks arrival_min_rise]}]
    set gap [expr {($late_gap + $early_gap) / 2}]
    utl::report [format "shift: %d delay stages, baseband %.1f ps (late) and %.1f ps (early) before core, %.1f ps on their mean" \
      $stages $late_gap $early_gap $gap]
    if {$last_gap ne ""} {
      set step [expr {$last_gap - $gap}]
      if {$step < 1} {
        utl::error FLW 23 "shift: a delay stage did not move the baseband arrivals"
      }
    }
    # one more stage only if it leaves the mean gap nearer zero
    if {$gap < $step / 2 || $stages == 24} {
      break
    }
    set last_gap $gap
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
