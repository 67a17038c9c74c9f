# laypnr times the inputs of a gate that are joined to one net as switching
# together, which adds up to 24 ps on some paths that sign-off's timer, taking
# them one by one, does not see (run R21). From the clock tree on, the flow
# times them one by one too.
set_joint_inputs 0
