# Settings that each stage of the top takes once its design is loaded.
# The long spine nets (the flow's list in ::long_nets) keep to the upper
# layers in the routers and repairs.
if {[llength $::long_nets] > 0} {
  set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $::long_nets]
}
# The spine is mostly empty, so repairs may spend area on speed: with the
# default price, the crossings between far tiles were repeated with BUFx2
# cells at 60 to 110 ps each.
set_opt_config -area_per_period 20
# Inputs of one gate that carry one signal are timed one by one, as sign-off
# times them; laypnr's default times them as switching together.
set_joint_inputs 0
