# Scan shift mode

set sdc_mode shift
source sdc/baarn_rtt.sdc
