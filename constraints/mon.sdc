set sdc_mode mon
source constraints/common.sdc
