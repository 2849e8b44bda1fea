# Router settings for a session that writes a hand-off timing model (MODEL_SETTINGS)
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1, its
# default), which makes some early paths faster. Sign-off's timer, and the chip's, take them one at a time.
# A model written with the default gave the s_axil_awvalid hold arc at slow 0.035 ns above the routed
# cluster's figure in the hand-off Liberty check (release 1.5, run S10): u_axil/_346_'s inputs A2 and B2
# both follow s_axil_awvalid, and the router hastened that a22oi by 0.03 ns. With the inputs taken one at a
# time the model and the routed cluster agree to 0.002 ns there.
set_joint_inputs 0
