# Flow constraints plus a load on a port that the design does not have
source constraints/flow.sdc
set_load 4 [get_ports band4_data*]
