# Gate patch of maputo_cta_x2's released layout for the queue's first read. Only the pose ready register's next state
# differs between the released netlist and the synthesis of the patched RTL:
#   ready_next = ready_next_released & !(pose_take & head_read_free)
# pose_take is the in_valid register's next state (valid & ready & no port reset; the port reset also clears the
# ready register, so the term needs no reset of its own). head_read_free is the OA211 gate _106992_, which the
# released logic already decodes as "no head pose in the next cycle and no head read in this one".

# the new term, from two existing nets
patch_add eco_ready_take NAND2x1_ASAP7_75t_R _089995_ {
  A {u_cta.u_hyp_queue.in_valid$_SDFF_PP0_ D}
  B {_106992_ Y}
  Y eco_ready_take_n
}

# the released next state, gated by it, into the ready register
patch_add eco_ready_gate AND2x2_ASAP7_75t_R _107000_ {
  A {u_cta.u_hyp_queue.dsp_pose_ready$_SDFF_PP0_ D}
  B eco_ready_take_n
  Y eco_ready_next
}
patch_rewire {u_cta.u_hyp_queue.dsp_pose_ready$_SDFF_PP0_} D eco_ready_next
