# Functional mode

set sdc_mode func
source sdc/baarn_rtt.sdc
