# ROMS AND ARRAYS TO LOGIC
# Mapped before synth's memory_dff, which would merge the registers around them into read
# ports: the case ROM behind u_stat.q_last then became 19 registers u_stat.scale, and the
# code and row pipelines of u_corr lost their names, so the rtl check could not pair them.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean

# NO FSM EXTRACTION
# u_stat.recip_length loads only constants, so fsm_detect takes it for a state machine, and
# fsm_map sends the unused codes (37 to 63) to zero instead of holding them. Equivalent from
# reset, but the rtl check compares next states from every start state.
yosys setattr -set fsm_encoding {"none"} w:*
