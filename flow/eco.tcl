# eco on the routed database, before fill
# the global-route estimate let a 109-pin net through at 389 ps of slew and left setup and hold misses,
# so repair reads the extracted wires here and only the nets it touched are routed again
source flow/lookup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
# the technology LEF has no cut resistance; the values are the platform's via settings
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef


# routed state, to find the nets to route again
set placed {}
set insts {}
foreach inst [$block getInsts] {
  dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

global_route -start_incremental

# shift: scan_clk reaches the baseband registers about 160 ps before the core registers, which come
# through the clock gate, the or and the larger tree, so the synchronizers and smp_data missed hold;
# a delay chain on the scan input of the baseband selector takes the gap down to under 20 ps
# the arrivals are read with scan_clk alone and test_mode and scan_en left free, because OpenSTA passes
# no rising edge through a clock gate whose ENA or SE is held at 1; for the same reason shift hold is
# left to sign-off
sta::clear_sta
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_wide/GCLK]
set_case_analysis 0 [get_pins u_clock_mux.u_gate_narrow/GCLK]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -min -digits 1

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
utl::report "eco: [llength $core_sinks] core and [llength $baseband_sinks] baseband registers on scan_clk"

proc ::mean_arrival {sinks property} {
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
    utl::error FLW 22 "eco: only $count of [llength $sinks] registers reached by scan_clk"
  }
  return [expr {$total / $count}]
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
  utl::error FLW 20 "eco: no scan_clk input on u_bb_clock.u_mux"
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
  utl::report [format "eco: %d delay stages, baseband %.1f ps (late) and %.1f ps (early) before core" $stages $late_gap $early_gap]
  if {$last_gap ne "" && ($late_gap > [lindex $last_gap 0] - 1 || $early_gap > [lindex $last_gap 1] - 1)} {
    utl::error FLW 23 "eco: a delay stage did not move the baseband arrivals"
  }
  if {$late_gap < 20 || $early_gap < 20 || $stages == 24} {
    break
  }
  set last_gap [list $late_gap $early_gap]
  incr stages
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $scan_pin] -location $location \
    -buffer_name scan_delay -net_name scan_delay
}

# wide: the slowest mode, so setup, slew and the scan input hold are repaired here
sta::clear_sta
set ::clock_tree_built 1
read_sdc constraints/wide.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# srams beside their leaves
# cts_post.tcl hangs each sram on the nearest free leaf, up to 46 um from its buffer; where that wire
# slows the leaf's registers past the 60 ps clock slew limit, the sram gets a buffer of its own there
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set leaf [[$inst findITerm clk] getNet]
  set worst 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
  }
  if {$worst <= 60} {
    continue
  }
  lassign [[$leaf getFirstOutput] getAvgXY] found x y
  set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [list [get_pins "[$inst getName]/clk"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_$name -net_name clock_$name
  utl::report [format "eco: [$inst getName] on a buffer of its own, its leaf's registers at %.1f ps of slew" $worst]
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# legalize only the new and resized cells
set locked {}
foreach inst $placed {
  if {[dict get $insts [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed, or whose cells moved or changed size, lose their wires
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts $name] || [dict get $insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::report "eco: [dict size $moved] cells new, moved or resized, $touched nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# the router can stop on a pin without an access point (DRT-1231) on a net that was not touched, when
# a neighbour's old wires block the pin; the nets of the cells that the message names then lose their
# wires too, and the router runs again, at most three times
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$arguments -verbose 1} message]} {
    break
  }
  if {$attempt > 3 || ![string match "*DRT-1231*" $message]} {
    error $message
  }
  set cleared 0
  foreach word [regexp -all -inline {[^\s(){}]+} $message] {
    set inst [$block findInst [regsub {/[^/]*$} $word ""]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  if {$cleared == 0} {
    error "eco: no cell named in: $message"
  }
  utl::report "eco: detailed_route stopped on a pin without access, $cleared nets of the named cells lose their wires, attempt [expr {$attempt + 1}]"
}
if {![design_is_routed]} {
  utl::error FLW 21 "eco: nets left unrouted"
}
