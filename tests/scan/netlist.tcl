# Netlist of a layout stage for the scan shift simulation

read_db $::env(BUILD)/$::env(STAGE).odb
write_verilog $::env(NETLIST_OUT)
