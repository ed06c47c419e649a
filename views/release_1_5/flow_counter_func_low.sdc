# Written by make views (scripts/views/constraints.tcl) from the routed database; do not edit.
###############################################################################
# Created by write_sdc
###############################################################################
current_design flow_counter
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_hi -period 888.9000 [get_ports {clk_hi}]
set_clock_uncertainty -setup 27.0000 clk_hi
set_clock_uncertainty -hold 8.0000 clk_hi
set_propagated_clock [get_clocks {clk_hi}]
create_clock -name clk_lo -period 1333.0000 [get_ports {clk_lo}]
set_clock_uncertainty -setup 40.0000 clk_lo
set_clock_uncertainty -hold 8.0000 clk_lo
set_propagated_clock [get_clocks {clk_lo}]
create_clock -name clk_dma -period 2000.0000 [get_ports {clk_dma}]
set_clock_uncertainty -setup 60.0000 clk_dma
set_clock_uncertainty -hold 8.0000 clk_dma
set_propagated_clock [get_clocks {clk_dma}]
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 300.0000 scan_clk
set_clock_uncertainty -hold 8.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[0]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[10]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[11]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[12]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[13]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[14]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[15]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[16]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[17]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[18]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[19]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[1]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[20]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[21]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[22]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[23]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[24]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[25]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[26]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[27]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[28]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[29]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[2]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[30]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[31]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[32]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[33]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[34]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[35]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[36]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[37]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[38]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[39]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[3]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[40]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[41]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[42]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[43]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[44]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[45]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[46]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[47]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[48]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[49]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[4]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[50]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[51]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[52]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[53]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[54]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[55]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[56]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[57]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[58]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[59]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[5]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[60]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[61]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[62]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[63]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[6]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[7]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[8]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[9]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_type[0]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_type[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_type[1]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_type[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_valid}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {match_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tready}]
set_input_delay 1000.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tready}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 800.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[0]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[10]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[11]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[12]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[13]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[14]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[15]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[16]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[17]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[18]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[19]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[1]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[20]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[21]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[22]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[23]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[24]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[25]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[26]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[27]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[28]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[29]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[2]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[30]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[31]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[32]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[33]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[34]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[35]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[36]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[37]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[38]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[39]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[3]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[40]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[41]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[42]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[43]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[44]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[45]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[46]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[47]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[48]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[49]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[4]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[50]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[51]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[52]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[53]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[54]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[55]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[56]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[57]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[58]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[59]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[5]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[60]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[61]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[62]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[63]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[6]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[7]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[8]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[9]}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tvalid}]
set_output_delay 1100.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {record_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_lo}] -min -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 533.2000 -clock [get_clocks {clk_lo}] -max -add_delay -reference_pin [get_pins {u_timeout_queue.g_entry[22].word[6]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_dma}] -min -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 800.0000 -clock [get_clocks {clk_dma}] -max -add_delay -reference_pin [get_pins {u_stream.output_data[50]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_clocks {clk_dma}]\
           [get_clocks {clk_lo}]]\
    -to [list [get_pins {u_clock_reset.u_core_reset_sync.u_sync_cell.stage[0]$_DFF_P_/D}]\
           [get_pins {u_clock_reset.u_dma_reset_sync.u_sync_cell.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_clear_accept.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_clear_request.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_core_reset.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][1]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][2]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][3]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][1]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][2]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][3]$_DFF_P_/D}]] 889.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_clocks {clk_hi}]\
           [get_clocks {clk_lo}]]\
    -to [list [get_pins {u_clock_reset.u_clock_switch.u_sync_cell_hi.stage[0]$_DFF_P_/D}]\
           [get_pins {u_clock_reset.u_clock_switch.u_sync_cell_lo.stage[0]$_SDFF_PP0_/D}]] 889.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_fifo.g_entry[0].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[9]$_DFF_P_}]]\
    -to [get_clocks {clk_dma}] 889.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rate_select}]\
           [get_ports {rst_core_n}]\
           [get_ports {rst_dma_n}]] 889.0000
set_false_path -hold\
    -from [list [get_clocks {clk_dma}]\
           [get_clocks {clk_lo}]]\
    -to [list [get_pins {u_clock_reset.u_core_reset_sync.u_sync_cell.stage[0]$_DFF_P_/D}]\
           [get_pins {u_clock_reset.u_dma_reset_sync.u_sync_cell.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_clear_accept.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_clear_request.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_core_reset.stage[0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][1]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][2]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_read_pointer.stage[0][3]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][0]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][1]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][2]$_DFF_P_/D}]\
           [get_pins {u_fifo.u_sync_cell_write_pointer.stage[0][3]$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_clocks {clk_hi}]\
           [get_clocks {clk_lo}]]\
    -to [list [get_pins {u_clock_reset.u_clock_switch.u_sync_cell_hi.stage[0]$_DFF_P_/D}]\
           [get_pins {u_clock_reset.u_clock_switch.u_sync_cell_lo.stage[0]$_SDFF_PP0_/D}]]
set_false_path -hold\
    -from [list [get_cells {u_fifo.g_entry[0].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[0].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[1].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[2].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[3].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[4].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[5].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[6].word[9]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[0]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[10]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[11]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[12]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[13]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[14]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[15]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[16]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[17]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[18]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[19]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[1]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[20]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[21]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[22]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[23]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[24]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[25]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[26]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[27]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[28]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[29]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[2]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[30]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[31]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[32]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[33]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[34]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[35]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[36]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[37]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[38]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[39]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[3]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[40]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[41]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[42]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[43]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[44]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[45]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[46]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[47]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[48]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[49]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[4]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[50]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[51]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[52]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[53]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[54]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[55]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[56]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[57]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[58]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[59]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[5]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[6]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[7]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[8]$_DFF_P_}]\
           [get_cells {u_fifo.g_entry[7].word[9]$_DFF_P_}]]\
    -to [get_clocks {clk_dma}]
set_false_path -hold\
    -from [list [get_ports {rate_select}]\
           [get_ports {rst_core_n}]\
           [get_ports {rst_dma_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {record_tvalid}]
set_load -pin_load 5.0000 [get_ports {record_tdata[63]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[62]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[61]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[60]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[59]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[58]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[57]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[56]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[55]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[54]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[53]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[52]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[51]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[50]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[49]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[48]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[47]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[46]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[45]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[44]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[43]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[42]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[41]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[40]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[39]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[38]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[37]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[36]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[35]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[34]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[33]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[32]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[31]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[30]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[29]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[28]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[27]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[26]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[25]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[24]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[23]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[22]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[21]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[20]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[19]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[18]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[17]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[16]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[15]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[14]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[13]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[12]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[11]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[10]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[9]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[8]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[7]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[6]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[5]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[4]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[3]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[2]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[1]}]
set_load -pin_load 5.0000 [get_ports {record_tdata[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_dma}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_hi}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_lo}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_valid}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rate_select}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {record_tready}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_dma_n}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[63]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[62]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[61]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[60]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[59]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[58]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[57]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[56]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[55]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[54]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[53]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[52]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[51]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[50]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[49]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[48]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[47]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[46]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[45]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[44]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[43]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[42]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[41]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[40]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[39]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[38]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[37]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[36]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[35]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[34]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[33]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[32]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[31]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[30]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[29]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[28]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[27]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[26]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[25]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[24]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[23]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[22]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[21]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[20]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[19]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[18]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[17]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[16]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[15]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[14]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[13]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[12]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[11]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[10]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[9]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_data[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_type[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_type[0]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_pins {u_clock_reset.u_clock_switch.u_gate_hi.u_nand/B}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
###############################################################################
# Design Rules
###############################################################################
