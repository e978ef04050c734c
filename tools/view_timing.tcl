# Inputs of a gate that carry one signal are timed one by one, as the sign-off timer does.
# The layout tool takes them as switching together by default, which moved port figures by up
# to 15 ps, and its model writer did so at gates where its own timer did not.
set_joint_inputs 0
