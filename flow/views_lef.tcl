# Abstract LEF of the routed block
read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked over the whole die, so the top
# reaches it only at the signal pins and the M9 supply straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
