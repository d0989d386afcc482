read_db $::env(NETLIST_DB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)
