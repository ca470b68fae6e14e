source flow/settings.tcl
read_lefs
read_db $::env(INPUT_DB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, since the stack ends at M7
# and the top level has no layer left to cross the block on. Only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
