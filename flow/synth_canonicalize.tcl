# Register names and sharing in synthesis

# Map every array to flops word by word, before the memory passes widen the
# two-stage synchronizers into one word and rename their second stage
memory_collect
memory_map

# Remove registers that only assertions read
opt_clean

# Keep every remaining register, so that no two registers with equal inputs are
# merged and the netlist can be compared with the RTL register by register
setattr -set keep 1 t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre

# Keep every register's encoding. The FSM pass would recode a register loaded
# from a mux of constants as one-hot, and the unused codes of the RTL's binary
# register then have no counterpart in the netlist.
setattr -set fsm_encoding {"none"} w:*
