# extracted parasitics of a routed database, in a session of their own (make eco): extract_parasitics
# rewrites the wires it measures, and a route that followed it in the same session started from
# 1,011,640 violations (runs/eco.rst); this session writes only the SPEF, never the database
source $::env(PLATFORM_TCL)
read_db $::env(ODB)
# the technology LEF has no cut resistance; the values are the platform's via settings
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
