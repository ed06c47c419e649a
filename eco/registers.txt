# Registers of the resynthesized netlist that the ECO adds or gives a new input cone.
# Only * is a wildcard.
g_bank[*].u_bank.u_sweeper.decide_counts$_DFF_P_   added    # counts-left bit at t+3
u_timeout_queue.granted_record[14]$_DFFE_PP_       added    # granted copy of the bit
u_timeout_queue.g_entry[*].word[14]$_DFF_P_        added    # stored bit of each entry
u_fifo.g_entry[*].word[3]$_DFF_P_                  changed  # payload bit 3 now also from the timeout queue
