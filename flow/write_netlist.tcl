read_db $::env(FLOW_DB)
write_verilog $::env(FLOW_NETLIST)
