lassign $argv out_dir num_banks sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# LIBRARIES
# Flops come from LVT alone, logic from LVT and RVT. SLVT is read only for the clock cells
# that the RTL places by name, so that the SLVT share is left to the clock tree and repair.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# The macro view is in ns and pF, so it must come after the cells, which set ps and fF.
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]

# CELLS
# Every flop must have a scan twin for the swap in layout. DFFHQx4, DFFLQx4 and the flop
# with set and reset have none, and latches are not wanted at all. Small drives are
# barred as in the platform, where they have no room for pin access.
set_dont_use [list \
  *_ASAP7_75t_SL \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DHLx* DLLx* SDF* ICG* \
  *x1p*_ASAP7* *xp*_ASAP7*]

# REGISTERS
# Sign-off compares the netlist with the RTL register by register, so no register may be
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top flow_counter -parameter NUM_BANKS=$num_banks $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis times a clock through a clock gate whatever its enable holds, so the idle
# clk_lo side of the switch would clock the core too. Its gate is cut here instead.
set_disable_timing -from A -to Y [get_cells *u_clock_switch*u_gate_lo*u_nand]

# BUILD
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/flow_counter.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
