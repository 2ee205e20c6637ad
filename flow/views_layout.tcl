# abstract, netlist and parasitics of the final layout
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/aci.lef
write_verilog $::env(VIEWS_DIR)/aci.v
