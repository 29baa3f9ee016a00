# Functional constraints with one bound that ends on a gate's input, an endpoint that fits no class
# of the path table, which must then fail

source constraints/spdm_top.sdc
set_max_delay 0 -to [lindex [get_pins u_pmul.u_addsub.*/A] 0]
