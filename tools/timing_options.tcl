# Timer settings that the router takes beyond OpenROAD's timer.
# By default the router times the inputs of a gate that carry one signal as
# switching together, which adds delay where they meet. The sign-off's timer
# has no such term, and in the flat timing it fell on some placements of the
# tile and not on others, up to 27 ps on one path (run 29), so the project's
# timing checks take the inputs one at a time.
set_joint_inputs 0
