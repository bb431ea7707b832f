set sdc_mode fast
source constraints/common.sdc
