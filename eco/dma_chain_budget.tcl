# RELEASE 1.4 DMA CHAIN BUDGET
# The layout flow times every scan chain on scan_clk, from a register of the core tree. Outside
# shift the sign-off modes time the last chain, which holds the DMA domain, on clk_dma from the
# DMA tree's register nearest that tree's mean. On the first routed pass over this layout that
# register was clocked 11.2 ps ahead of the chain's first flop at FF (66.0 against 77.2 ps),
# while in the flow's mode the two were clocked together (119.2 ps). The flow therefore read
# scan_in[8] to u_fifo.read_pointer[0]/SI at +10.4 ps of hold, and sign-off at -1.1 ps in both
# functional modes. The ECO stage adds the functional modes' hold budget of that port, so that
# its hold repair sees it.
set dma_chain [expr {[llength [get_ports scan_in*]] - 1}]
set dma_port [get_ports "scan_in\[$dma_chain\]"]
set dma_budget [at_mean_arrival clk_dma]
set_input_delay {*}$dma_budget -min 0 -add_delay $dma_port
puts "eco: scan_in\[$dma_chain\] timed for hold on clk_dma from [get_full_name [lindex $dma_budget end]], as outside shift"
