# GATES ON SPARE CELLS
# Each row takes one spare cell of cluster 4 (beside the timeout queue) or cluster 3 (the
# spare cluster nearest the pass timer): its master, the net that its output drives and
# the nets of its inputs.
set eco_gates {
  spare_4_6  NOR2x1_ASAP7_75t_R  eco13_count_3_4      {A _06334_ B _06333_}
  spare_4_5  NAND3x1_ASAP7_75t_R eco13_count_0_2      {A _06332_ B _06331_ C _06330_}
  spare_4_4  NAND2x1_ASAP7_75t_R eco13_count_24_31_n  {A eco13_count_3_4 B eco13_count_0_2}
  spare_4_21 NAND2x1_ASAP7_75t_R eco13_near_full      {A _06335_ B eco13_count_24_31_n}
  spare_3_4  NAND2x1_ASAP7_75t_R eco13_floor_wait     {A _17584_ B _04133_}
  spare_3_5  NAND3x1_ASAP7_75t_R eco13_pace_go        {A eco13_near_full B _06345_ C eco13_floor_wait}
  spare_3_28 INVx1_ASAP7_75t_R   eco13_window_open    {A _17586_}
  spare_3_23 AOI21x1_ASAP7_75t_R eco13_seen_next_n    {A1 _06344_ A2 eco13_window_open B _11343_}
  spare_3_26 OR2x2_ASAP7_75t_R   eco13_seen_or_pop    {A _06344_ B _11343_}
  spare_3_10 AOI22x1_ASAP7_75t_R eco13_moving_next_n  {A1 _17586_ A2 eco13_seen_or_pop B1 eco13_window_open B2 _06345_}
}

# PINS OF RELEASE 1.2.1 CELLS
# The pace's enable takes the hold in place of the dead phase count, and the two phase
# flops take the stream window.
set eco_moved {
  _33454_                                A2 _17633_ eco13_pace_go
  {u_sweep_timer.pace_phase[0]$_DFFE_PP_} D  _22191_ eco13_seen_next_n
  {u_sweep_timer.pace_phase[1]$_DFFE_PP_} D  _22194_ eco13_moving_next_n
}

# The nets that the change reads, with the signal that each must carry, for the record.
set eco_sources {
  _06330_ {u_timeout_queue.count[0] inverted}
  _06331_ {u_timeout_queue.count[1] inverted}
  _06332_ {u_timeout_queue.count[2] inverted}
  _06333_ {u_timeout_queue.count[3] inverted}
  _06334_ {u_timeout_queue.count[4] inverted}
  _06335_ {u_timeout_queue.count[5] inverted}
  _11343_ {timeout queue pop}
  _17586_ {u_sweep_timer.remaining[4:0] == 0}
  _17584_ {u_sweep_timer.remaining[2:0] == 0}
  _04133_ {u_sweep_timer.remaining[3] inverted}
  _06344_ {u_sweep_timer.pace_phase[0] inverted, the window's pop seen}
  _06345_ {u_sweep_timer.pace_phase[1] inverted, the stream moving}
}
