# Finishing of the ffe block: fill cells, final database, DEF and netlist

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)

read_db $results/4_2_eco.odb

# Fill cells
# Decap cells break the kit's rule M1.b, so the rows get plain fill cells alone.
set fill_cells [lsearch -all -inline -not $::env(FILL_CELLS) *decap*]
filler_placement $fill_cells
global_connect
check_placement

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
