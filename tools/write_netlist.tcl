# Verilog netlist of a layout database, without fill and decap cells

read_db $::env(NETLIST_ODB)
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_FILE)
