# Netlist of a level after the ECO, for flat timing

read_db build/$::env(LEVEL)/7_eco.odb

# Tap cells have no Liberty view, so the timer would keep them as empty boxes.
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(NETLIST_OUT)
