# shift: both trees hang on scan_clk. The baseband registers take it straight through the baseband
# clock selector, the core registers through the scan clock gate, the or and the larger tree, so the
# baseband registers were clocked about 160 ps earlier (210.9 ps slow on the fourth placement's routed
# database) and the synchronizers between the trees and smp_data missed hold in shift.
# balance_shift_trees puts a delay chain on the scan input of the baseband selector until the mean of
# the late and early gaps between the baseband and core mean arrivals is as near the target below as
# one stage allows. With the flow's two corners loaded, the late gap is the slow corner's and the
# early gap the fast corner's.
# The target: the flow's estimates put the large core tree later against the small baseband tree than
# extraction does. On the routed core_scan trial (eight stages; make shift-gap on its routed database,
# runs/clock_tree.rst) the placement estimate read the baseband mean 9.7 ps behind the core mean at SS
# and 5.4 ps ahead at FF, extraction 26.2 and 5.0 ps behind: 16.5 and 10.4 ps further. At SS the core
# tree below the or was 25.9 ps faster once extracted and the baseband tree below its selector 6.2 ps,
# while the paths from scan_clk to the two roots, the chain's included, moved alike (31.3 and 33.9 ps).
# So the chain stops with the estimate's mean gap near 14 ps, the mean of the two offsets. Stopped near
# zero, the release run's chain left the baseband registers 31.7 ps behind the core mean at SS once
# extracted, and cfg_data into the config fifo words missed hold in shift (make signoff on 768b8de).
# Before that, a chain that stopped once either gap fell below 90 ps left the baseband registers 121 ps
# ahead of the core mean: 153.8 ps of register skew over both trees in shift and -64.8 ps of hold into
# the synchronizers from the baseband tree.
# The arrivals are read with scan_clk alone, test_mode and scan_en left free, because OpenSTA passes
# no rising edge through a clock gate whose ENA or SE is held at 1; shift hold itself is judged by
# sign-off. The caller loads the constraints again afterwards.
# parasitics: a command that sets the parasitics after each edit (placement estimate or extracted)
proc balance_shift_trees {parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  shift_tree_clock
  eval $parasitics
  lassign [shift_tree_sinks] core_sinks baseband_sinks

  set selector [$block findInst u_bb_clock.u_mux]
  set scan_term [shift_selector_scan_term]
  set scan_pin [get_pins "u_bb_clock.u_mux/$scan_term"]
  lassign [$selector getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # ps by which the estimate's mean gap should exceed zero, see above
  set target 14.0
  set stages 0
  set last_gap ""
  # a BUFx4 stage with its short wire, about 28 ps, until one has been measured
  set step 28.0
  while 1 {
    lassign [shift_tree_gaps $core_sinks $baseband_sinks] late_gap early_gap gap
    utl::report [format "shift: %d delay stages, baseband %.1f ps (late) and %.1f ps (early) before core, %.1f ps on their mean (target %.1f)" \
      $stages $late_gap $early_gap $gap $target]
    if {$last_gap ne ""} {
      set step [expr {$last_gap - $gap}]
      if {$step < 1} {
        utl::error FLW 23 "shift: a delay stage did not move the baseband arrivals"
      }
    }
    # one more stage only if it leaves the mean gap nearer the target
    if {$gap - $target < $step / 2 || $stages == 24} {
      break
    }
    set last_gap $gap
    incr stages
    # the nets take a stem of their own: named like their buffers, they lost their inner nodes in the
    # eco's SPEF reads (147 STA-1652 warnings a session on the closing run's database)
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $scan_pin] -location $location \
      -buffer_name scan_delay -net_name scan_delay_net
    eval $parasitics
  }
  sta::clear_sta
  return $stages
}

# scan_clk alone on both trees, with the derates of the modes; the caller sets the parasitics
proc shift_tree_clock {} {
  set block [ord::get_db_block]
  sta::clear_sta
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_case_analysis 0 [get_pins u_clock_mux.u_gate_wide/GCLK]
  set_case_analysis 0 [get_pins u_clock_mux.u_gate_narrow/GCLK]
  # the selector's other inputs carry default arrivals from unclocked ports: held, they leave scan_clk alone
  set selector [$block findInst u_bb_clock.u_mux]
  set scan_term [shift_selector_scan_term]
  foreach iterm [$selector getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $term ne $scan_term} {
      set_case_analysis [expr {[string index $term 0] eq [string index $scan_term 0]}] [get_pins u_bb_clock.u_mux/$term]
    }
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]
}

# the baseband clock selector's input that scan_clk drives, straight or through the delay chain
proc shift_selector_scan_term {} {
  foreach iterm [[[ord::get_db_block] findInst u_bb_clock.u_mux] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ([string match "*scan_clk*" [$net getName]] \
        || [string match "scan_delay*" [$net getName]])} {
      return [[$iterm getMTerm] getName]
    }
  }
  utl::error FLW 20 "shift: no scan_clk input on u_bb_clock.u_mux"
}

# the register clock pins of each tree: {core baseband}
proc shift_tree_sinks {} {
  set core_sinks {}
  set baseband_sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [list $core_sinks $baseband_sinks]
}

# {late early mean}: how far the baseband mean arrival is ahead of the core mean, in ps
proc shift_tree_gaps {core_sinks baseband_sinks} {
  # the arrival properties are not kept up to date after an edit: a full search first
  sta::arrivals_invalid
  sta::find_timing_cmd 1
  set late_gap [expr {[mean_arrival $core_sinks arrival_max_rise] - [mean_arrival $baseband_sinks arrival_max_rise]}]
  set early_gap [expr {[mean_arrival $core_sinks arrival_min_rise] - [mean_arrival $baseband_sinks arrival_min_rise]}]
  return [list $late_gap $early_gap [expr {($late_gap + $early_gap) / 2}]]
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
