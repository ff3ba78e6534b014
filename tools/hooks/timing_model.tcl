# sign-off reads each input of a gate from the tables on its own, so the models must too
set_joint_inputs 0
