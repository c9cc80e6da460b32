read_db $::env(NETLIST_DB)

# Tap cells, fillers and decaps carry no logic, and the equivalence libraries
# may lack them.
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
