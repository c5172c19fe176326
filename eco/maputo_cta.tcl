# Gate patch of maputo_cta's released layout for the queue's first read. Only the pose ready register's next state
# differs between the released netlist and the synthesis of the patched RTL:
#   ready_next = ready_next_released & (!pose_take | head_read_busy)
# pose_take is the in_valid register's next state (valid & ready & no port reset; the port reset also clears the
# ready register, so the term needs no reset of its own). head_read_busy is the OR2 gate _081598_, which the
# released logic already decodes as "a head pose in the next cycle or a head read in this one".

# the take, inverted
patch_add eco_ready_take_inv INVx1_ASAP7_75t_R _066502_ {
  A {u_hyp_queue.in_valid$_SDFF_PP0_ D}
  Y eco_ready_take_n
}

# the released next state, gated by the new term, into the ready register
patch_add eco_ready_gate OA21x2_ASAP7_75t_R _081645_ {
  A1 eco_ready_take_n
  A2 {_081598_ Y}
  B {u_hyp_queue.dsp_pose_ready$_SDFF_PP0_ D}
  Y eco_ready_next
}
patch_rewire {u_hyp_queue.dsp_pose_ready$_SDFF_PP0_} D eco_ready_next
