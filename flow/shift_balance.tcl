# shift: both trees hang on scan_clk. The baseband registers take it straight through the baseband
# clock selector, the core registers through the scan clock gate, the or and the larger tree, so the
# baseband registers were clocked about 160 ps earlier (210.9 ps slow on the fourth placement's routed
# database) and the synchronizers between the trees and smp_data missed hold in shift.
# balance_shift_trees puts a delay chain on the scan input of the baseband selector, one stage at a
# time, while a stage leaves the register skew over both trees smaller at the worse of the two corners,
# or leaves it no larger and the baseband mean arrival nearer the core mean. With the flow's two corners
# loaded, the late arrivals are the slow corner's and the early ones the fast corner's. A stage moves
# the baseband arrivals about twice as far at SS as at FF, while the core tree, with more wire, scales
# less, so no stage count centres the baseband tree at both corners.
# The rule before stopped at a mean gap of 14 ps under the placement estimate, from the routed
# core_scan trial, where extraction read the baseband mean 16.5 ps (SS) and 10.4 ps (FF) later against
# the core mean than the estimate did. On the layout of 4fa9276 it stopped at six stages, with the
# estimate's gaps at 17.8 ps (SS) and 25.1 ps (FF); extraction read 6.9 ps at SS and 21.3 ps at FF
# (make shift-gap on the final database), so the offset had turned, and the earliest baseband
# registers came 34 ps (SS) and 40 ps (FF) before the median register: 97.6 and 104.2 ps of register
# skew over both trees against the core tree's own 83.5 and 82.3 ps in wide (checks/clock_tree, make
# clock-breakdown; runs/clock_tree.rst). Since the offset is not the same from one layout to the
# next, the chain now follows the figure that the requirements bound.
# Before that, a chain stopped near a mean gap of zero left the baseband registers 31.7 ps behind the
# core mean at SS once extracted, and cfg_data into the config fifo words missed hold in shift (make
# signoff on 768b8de), and a chain that stopped once either gap fell below 90 ps left the baseband
# registers 121 ps ahead of the core mean: 153.8 ps of register skew over both trees in shift and
# -64.8 ps of hold into the synchronizers from the baseband tree.
# The arrivals are read with scan_clk alone, test_mode and scan_en left free, because OpenSTA passes
# no rising edge through a clock gate whose ENA or SE is held at 1; shift hold itself is judged by
# sign-off. The caller loads the constraints again afterwards. The ECO stage may give the stages another
# flavor where the extracted skew asks for it (flow/eco_swap.tcl).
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
  set stages 0
  set last_gaps ""
  # a BUFx4 stage with its short wire, about 25 ps at the slow corner and 13 ps at the fast one (the
  # layout of 4fa9276), until one has been measured; the core arrivals do not move with the chain
  set steps {25.0 13.0}
  while 1 {
    lassign [shift_tree_gaps $core_sinks $baseband_sinks] late_gap early_gap gap
    if {$last_gaps ne ""} {
      set steps [list [expr {[lindex $last_gaps 0] - $late_gap}] [expr {[lindex $last_gaps 1] - $early_gap}]]
      if {[lindex $steps 0] < 1 || [lindex $steps 1] < 1} {
        utl::error FLW 23 "shift: a delay stage did not move the baseband arrivals"
      }
    }
    set bounds [shift_tree_bounds $core_sinks $baseband_sinks]
    set now [shift_tree_skews $bounds {0 0}]
    set next [shift_tree_skews $bounds $steps]
    utl::report [format "shift: %d delay stages, baseband %.1f ps (late) and %.1f ps (early) before core on the means;\
      skew over both trees %.1f ps (late) and %.1f ps (early), %.1f and %.1f ps with one more stage" \
      $stages $late_gap $early_gap {*}$now {*}$next]
    # one more stage if it leaves the worse of the two skews smaller, or no larger and the baseband
    # mean nearer the core mean, so that the baseband tree sits inside the core tree's arrivals
    set worse_now [tcl::mathfunc::max {*}$now]
    set worse_next [tcl::mathfunc::max {*}$next]
    set gap_next [expr {$gap - ([lindex $steps 0] + [lindex $steps 1]) / 2}]
    if {$stages == 24 || !($worse_next < $worse_now - 0.5 || ($worse_next <= $worse_now + 0.5 && abs($gap_next) < abs($gap)))} {
      break
    }
    set last_gaps [list $late_gap $early_gap]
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

# {{core min, core max, baseband min, baseband max} late, the same early}: the trees' arrival bounds, in
# ps; read after shift_tree_gaps, whose full search brings the arrivals up to date
proc shift_tree_bounds {core_sinks baseband_sinks} {
  set bounds {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set corner {}
    foreach sinks [list $core_sinks $baseband_sinks] {
      set arrivals [sink_arrivals $sinks $property]
      lappend corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    lappend bounds $corner
  }
  return $bounds
}

# {late early}: the register skew over both trees, in ps, with the baseband arrivals moved by the
# shifts {late early}
proc shift_tree_skews {bounds shifts} {
  set skews {}
  foreach corner $bounds shift $shifts {
    lassign $corner core_min core_max baseband_min baseband_max
    lappend skews [expr {max($core_max, $baseband_max + $shift) - min($core_min, $baseband_min + $shift)}]
  }
  return $skews
}

# the arrivals of the sinks that scan_clk reaches, in ps
proc sink_arrivals {sinks property} {
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin $property]
    if {abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < [llength $sinks] * 0.9} {
    utl::error FLW 22 "shift: only [llength $arrivals] of [llength $sinks] registers reached by scan_clk"
  }
  return $arrivals
}

proc mean_arrival {sinks property} {
  set arrivals [sink_arrivals $sinks $property]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
