# laypnr times the inputs of one gate that share a net as switching together (set_joint_inputs, on by
# default). On the AO32x1 with A2 and A3 tied on the ret_flush_lq[0] path this gave 47.28 ps at SS
# where OpenSTA gives 37.23 ps, and the models carried the difference. Off, they follow OpenSTA.
set_joint_inputs 0
