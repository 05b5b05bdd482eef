# Timer settings of the model sessions

# Time a gate's inputs that carry one signal one by one, as sign-off's timer
# does. The router's default takes them as switching together, which moved
# the APB address hold arcs of the models by up to 37 ps at the slow corner.
set_joint_inputs 0
