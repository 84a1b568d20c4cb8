# Flow constraints

# Leave scan_en and scan_mode free so that repair also sees the shift paths.
set sdc_mode flow
source sdc/baarn_rtt.sdc
