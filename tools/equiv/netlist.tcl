# EQUIV_DB database, EQUIV_NETLIST file
read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
