# The frontend leaves the closed latch's input undefined, which hides the enable from
# formalff. formalff must run before opt_dff, because a sync reset that opt_dff has already
# extracted behind a gate comes out of it as one that ignores the enable.
opt_expr -mux_undef
opt_clean
formalff -declockgate
async2sync
opt -fast
