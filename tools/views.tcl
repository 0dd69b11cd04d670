# The layout tool's timer counts the inputs of a gate that one net drives as switching together, and
# adds to their delay; the sign-off's timer takes them one at a time. The views are written the
# sign-off's way, or the arcs through such gates read up to 7 ps slow.
set_joint_inputs 0
