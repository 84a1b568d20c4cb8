# Constraints naming a port that does not exist

source sdc/flow.sdc
set_load 0.020 [get_ports rtt_dome]
