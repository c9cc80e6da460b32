# Inputs of one gate that carry one signal are timed one by one in the views,
# as sign-off and the read-back check time the netlist. Timed as switching
# together, the AO332 whose A1, B1 and C1 share core_rd_addr[26]'s net was
# 10.6 ps faster early, and the SS view asked 11.8 ps more hold there.
set_joint_inputs 0
