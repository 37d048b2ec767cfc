set_thread_count $::env(NUM_THREADS)
read_db $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)

# ABSTRACT
# Each layer that holds a shape, M1 to M9 here, is obstructed over the whole
# die, so the top routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $views/ttag.lef

# NETLISTS
write_verilog $views/ttag.v
write_verilog -include_pwr_gnd $views/ttag_power.v

