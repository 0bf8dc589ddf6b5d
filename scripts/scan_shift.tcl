# Netlist of a database for the shift simulation, without supply pins
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
