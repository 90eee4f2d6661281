# Sourced by the own timing checks, where they are to time as sign-off does.

# Sign-off times each input of a gate alone. This timer by default adds a
# delay for inputs of one gate that carry one signal and switch together,
# which put the delay bound's top setup 17 ps below sign-off's on release
# 1.3's layout (run r24).
set_joint_inputs 0
