source flow/lookup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizers stay plain flops
set synchronizers [synchronizer_flops $::env(RESULTS_DIR)/1_2_yosys.v]

# scan_replace fails on this library, so each flop is swapped by hand; SDFH keeps the QN polarity
set scan_port [$block findBTerm scan_en]
if {$scan_port ne "NULL"} {
  set scan_enable [$scan_port getNet]
} else {
  # a unit placed alone has no scan port; its enables share one undriven net
  set scan_enable [odb::dbNet_create $block unit_scan_en]
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $synchronizers $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "scan: $swapped flops swapped, $kept synchronizer flops kept"

# exceptions that named the old flops are left with empty lists, so the constraints are read again from a clean state
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
